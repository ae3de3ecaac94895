# Input clocks of a written placement, for the routing run of make reroute.
# In that netlist the PLLs and the rx logic take their clocks from the
# input buffers' nets, which the port constraints of d2db.lpf do not reach,
# so the packer would derive no PLL clock. The figures are those of the
# ports.
FREQUENCY NET "osc_25m$TRELLIS_IO_IN" 25 MHZ;
FREQUENCY NET "rgmii_rxc$TRELLIS_IO_IN" 125 MHZ;
