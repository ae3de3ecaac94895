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

The extents below are those of the committed seed 1 on the release RTL,
from ``placed_cells.json``: the x and y range holding 90% of the unit's
cells, and the median.

=====================  ======  ==============  ===========  =========================================
unit                   cells   x (median)      y (median)   why it sits there
=====================  ======  ==============  ===========  =========================================
host, RGMII and MAC    5,056   3-63 (30)       3-27 (9)     PHY pins at the top middle (bank 0); the
                                                            register file and counters spread along
                                                            the top edge to the left
host parser, loader    1,820   3-71 (36)       17-88 (80)   mostly at the bottom left, beside one of
                                                            band control's two clusters; its table
                                                            writes reach the memories of every part
flash controller       750     4-18 (9)        2-20 (6)     beside the register file in the top left
                                                            corner; the flash pins are on the
                                                            configuration bank and are registered
band control           2,438   26-88 (70)      2-91 (59)    in two clusters, at the top beside the
                                                            link and at the bottom beside the host
                                                            parser, with its act path down the middle
link, band buffer      2,266   36-109 (54)     2-16 (4)     LVDS pins on the right (bank 2); the
                                                            band buffer's 16 block RAMs in rows 22
                                                            (12) and 46 (4) at x = 35 to 120
SRAM queue and PHY     995     118-124 (122)   52-84 (65)   beside the SRAM pins at the lower right
                                                            (banks 3 and 4)
figure path            7,790   73-123 (103)    73-93 (87)   decoder, clipper and binner at the bottom
                                                            right, beside the SRAM queue they write
                                                            through
bin fetch              880     84-124 (122)    5-69 (45)    along the right edge, from the SRAM queue
                                                            up to its band buffer claim at the top
scheduler              10,377  37-120 (64)     32-92 (51)   in the middle and lower right, 8 of its 10
                                                            block RAMs in row 46 and 2 in row 22; it
                                                            feeds the lanes of every part
render core            74,890  7-116 (58)      11-81 (47)   the eight part regions above
=====================  ======  ==============  ===========  =========================================

The placement of seed 1 by unit is ``runs/pnr/placement_release_seed1.png``
(red quad lanes, orange pair lanes, brown table memories, pink the rest of
the render core, blue scheduler and bin fetch, cyan figure path, green host,
purple SRAM, olive link and band buffer, black band control).

What limits it
--------------

On the RTL of release 1.2 the committed seed 1 and seeds 2 and 3 meet the
core clock. Seed 4 misses it by 0.9% on a write into one of the
canceller's block RAMs, which was placed 39 rows from the logic that
forms its data (``runs/pnr``, sixteenth run). The scheduler's output
queues used to be placed beside the render core they feed, far from the
scheduler that writes them, until a register slice took their place at
the crossing (design review R35). Band control
sits between the link at the top and bin fetch and the decoder lower down,
inside the render core, because it connects all of them. The router used
to leave nets there on detours round the congestion, up to 7 ns between
slices three columns apart, so the route runs with timing-driven rip-up
(design review R31). A floorplan
that held the units together would need region constraints that the
placer keeps, or a placer that keeps them.
