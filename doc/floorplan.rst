Floorplan
=========

This is the placement of the chip as the committed flow makes it: what is
fixed by ``flow/floorplan.py``, what the placer decides, why each unit sits
where it does, and the placement of the committed seed. Device coordinates
are nextpnr's tile grid of the LFE5U-85F, x = 0 to 125 from left to right
and y = 0 to 95 from top to bottom. The pins are in the pin and bank plan
(``doc/pins.rst``).

What is fixed
-------------

``flow/floorplan.py`` runs before placement (nextpnr ``--pre-place``) and
puts 229 cells on fixed sites; nothing else is constrained.

* The eight lane parts of the render core. Part ``n`` (kernel ``n / 2``,
  real or imaginary part) owns block ``n`` of each of the 16 table memories
  and two multipliers in each of the six lanes. Its 16 block RAMs and 12
  multipliers take the middle sites of one column of the device, and its
  logic follows them:

  =======  ============  ==================  ==========================
  parts    columns, x    multiplier row, y   block RAM rows, y
  =======  ============  ==================  ==========================
  0, 1     0 to 31       34 (0), 58 (1)      22 and 46 (0), 70 and 82 (1)
  2, 3     32 to 63      the same            the same
  4, 5     64 to 94      the same            the same
  6, 7     95 to 125     the same            the same
  =======  ============  ==================  ==========================

  The memories of slots 0 and 1 take a part's first block RAM row and those
  of slots 2 and 3 the second, so that each word select of a lane reads
  from one row. Left to itself the placer spreads a part's multipliers over
  the whole width of the device (render specification, "Floorplan").
* The combiner's five multipliers, side by side in the middle of the
  multiplier row y = 10 (x = 54 to 63), which no part uses, so that the
  combiner's adders gather beside them near the band buffer's write side.

The render core's shared controls and the table ports reach the eight parts
over a copy per half and per column of the device (``render_spread``), so
that no net of the core spans more than about a quarter of the device.

What the placer decides, and why
--------------------------------

Every other unit, block RAM and distributed RAM is placed by nextpnr's
static placer from the connections alone. Region constraints were tried for
every unit and do not work with the committed placer on this design: its
analytic solver does not see them and its strict legaliser did not finish in
30 minutes, and the HeAP placer found no legal placement
(``runs/pnr``, eighth run). Each unit instead registers the signals of the
others where they enter (design review R28), so a unit that lands far from
its partner costs a cycle of latency rather than a long path.

The extents below are those of the committed seed 3 on the release RTL,
from ``placed_cells.json``: the x and y range holding 90% of the unit's
cells, and the median.

=====================  ======  ==============  ===========  =========================================
unit                   cells   x (median)      y (median)   why it sits there
=====================  ======  ==============  ===========  =========================================
host, RGMII and MAC    4,936   3-78 (34)       2-19 (7)     PHY pins at the top middle (bank 0); the
                                                            register file and counters spread along
                                                            the top edge to the left
host parser, loader    2,517   27-82 (51)      6-47 (19)    between the receive buffer, band control
                                                            and the table memories' ports
flash controller       534     4-49 (11)       2-21 (6)     beside the register file; the flash pins
                                                            are on the configuration bank at the
                                                            bottom left and are registered
band control           2,124   71-111 (87)     3-52 (9)     at the top middle beside the link, with
                                                            its bin fetch and decoder side reaching
                                                            down the middle of the device
link, band buffer      2,103   63-119 (81)     2-7 (4)      LVDS pins on the right (bank 2); the
                                                            band buffer's 16 block RAMs in rows 22
                                                            and 46 at x = 62 to 120
SRAM queue and PHY     1,011   95-124 (121)    57-83 (71)   beside the SRAM pins at the lower right
                                                            (banks 3 and 4)
figure path            7,813   82-123 (103)    69-93 (85)   decoder, clipper and binner at the bottom
                                                            right, beside the SRAM queue they write
                                                            through
bin fetch              851     72-103 (82)     6-85 (80)    between the SRAM queue and the scheduler,
                                                            its band buffer claim towards the top
scheduler              9,883   12-72 (48)      72-93 (86)   bottom left, 9 of its 10 block RAMs in
                                                            row 82 and one in row 70;
                                                            it feeds the lanes of every part
render core            75,024  7-118 (60)      13-77 (44)   the eight part regions above
=====================  ======  ==============  ===========  =========================================

The placement of seed 3 by unit is ``runs/pnr/placement_release_seed3.png``
(red quad lanes, orange pair lanes, brown table memories, pink the rest of
the render core, blue scheduler and bin fetch, cyan figure path, green host,
purple SRAM, olive link and band buffer, black band control).

What limits it
--------------

On the RTL of release 1.2 the committed seed 3 and seed 1 meet the core
clock. On seed 2 the scheduler's output queues limit it: they are held in
flip-flops that the placer puts beside the render core they feed, while
their write enable and data come from the scheduler at the bottom left
(``runs/pnr``, fifteenth run). Band control
sits between the link at the top and bin fetch and the decoder lower down,
inside the render core, because it connects all of them. The router used
to leave nets there on detours round the congestion, up to 7 ns between
slices three columns apart, so the route runs with timing-driven rip-up
(design review R31). A floorplan
that held the units together would need region constraints that the
placer keeps, or a placer that keeps them.
