Floorplan
=========

Barberry-EXC is one flat level in a square die of 3,250 um. A ring of 72
sg13g2_io pads surrounds a square core of 2,509.92 um that holds the eight
SRAMs in three unrotated rows and the logic in the bands between them. The
floorplan is built by ``flow/scripts/floorplan.tcl``, which finds every macro
and pad by name, and it is checked by ``scripts/check_floorplan.tcl``.

Sizes
-----

The core is sized from the macros and from the cell area expected after
scan stitching, the clock tree and timing repair, at 53% utilization (cells
and macros over the core area). The cell area is taken from the placed
design, which already holds the scan flops and the buffers of electrical
repair, and the growth after placement is the one measured through the
clock tree stage. The areas below are from the flow run recorded in "Clock
tree and global route" (commit 9083651). In the whole run of commit 65b5f84
the cells after the ECO take 0.960 mm2, and ``make measure`` gives 54.0%
utilization. Release 2.0 keeps the outline (3,250 um, the most that the
die-area goal allows) and adds the spare cells below (9,928 um2):
``make measure`` gives 54.2% on its final database (flow of commit
b1f506f).

=================================== =============== ==========================================
quantity                            value           source
=================================== =============== ==========================================
macro area                          2.443 mm2       eight macros, table below
placed cell area                    0.848 mm2       after scan replacement and ``repair_design``
stitching, tree and repair          +0.085 mm2      scan enable buffers, 1,287 clock buffers, hold and setup repair
cell area at the tree stage         0.933 mm2
core area at 53%                    6.37 mm2        (2.443 + 0.933) / 0.53
core side                           2,509.92 um     83 x 30.24 um, the least common multiple of site and row
core area                           6.300 mm2       53.6% at the tree stage
cell area after global routing      0.924 mm2       53.5%, measured on the final tree
core to pad ring                    50 um           holds the core ring (29.5 um)
pad ring depth                      320 um          70 um seal ring offset, 70 um bond pad, 180 um pad cell
die side                            3,250 um        2,509.92 + 2 x 50 + 2 x 320, rounded up
=================================== =============== ==========================================

The core side is a whole number of 30.24 um steps, so that it holds whole
sites (0.48 um) and whole rows (3.78 um). The nearest steps give 6.300 mm2 and
6.452 mm2, that is 53.6% and 52.3% at the tree stage. The smaller is taken
because global routing and its repair add a little more area.

The core's lower left corner is at (369.60, 366.66) in die coordinates, so
that sites and rows fall on their grids counted from the die origin. Core
coordinates below are counted from that corner.

Routing tracks on Metal1 to Metal5 are 0.48 um apart in x and 0.42 um in y,
which is the site width and a ninth of the row height. Signals and clocks
route on Metal2 to Metal5, with Metal1 inside the cells. TopMetal1 and
TopMetal2 carry the power grid and the pad ring, and TopMetal2 also holds the
port pins of the 46 signal pads, the 70 um bond pads that the kit's pad cells
put there. The sign-off routing limit therefore admits TopMetal2, and the rule
that no signal or clock wire runs above Metal5 is measured on the routed
database by ``make measure``.

Macros
------

No macro is rotated, so the Metal4 supply pins of every SRAM stay vertical
under the horizontal Metal5 straps of the grid. Every signal pin lies on one
horizontal edge: the north row faces its pins south and the two other rows
face theirs north, so both logic bands see the pins of the rows on either side.

=========== ================================== ============== ======== ========= ===================== =====================
row         instance                           macro          orient   pins face x (um)                y (um)
=========== ================================== ============== ======== ========= ===================== =====================
north       ``u_fifo_mem``                     1024x32        R0       south     0.42 to 417.06        2,169.72 to 2,506.18
north       ``u_ci_mem0``                      2048x64        R0       south     477.06 to 1,261.54    1,882.44 to 2,509.14
north       ``u_ci_mem1``                      2048x64        R0       south     1,321.38 to 2,105.86  1,882.44 to 2,509.14
middle      ``u_enc_mem0``                     1024x64        MX       north     0.42 to 784.90        797.58 to 1,134.04
middle      ``u_enc_mem1``                     1024x64        MX       north     844.74 to 1,629.22    797.58 to 1,134.04
south       ``u_fft_mem0``                     1024x64        MX       north     0.42 to 784.90        0 to 336.46
south       ``u_fft_mem1``                     1024x64        MX       north     862.98 to 1,647.46    0 to 336.46
south       ``u_fft_mem2``                     1024x64        MX       north     1,725.06 to 2,509.54  0 to 336.46
=========== ================================== ============== ======== ========= ===================== =====================

The macros are 416.64 by 336.46 um (1024x32), 784.48 by 336.46 um (1024x64)
and 784.48 by 626.70 um (2048x64). The script packs the north and middle rows
from the west edge with 60 um channels and spreads the south row over the full
width, which leaves two channels of 78 um. ``place_macro`` then moves each
macro by up to 0.42 um to put its pins on the tracks.

The band between the south and middle rows is 461 um high and holds the IFFT
engine over its banks, with the half-band filter at its east end. The band
between the middle and north rows is 748 um high (1,036 um under the FIFO) and
holds the stream interface at its west end, then the FIFO logic, the encoder
and the cell interleaver. East of the middle row (x above 1,629) the frame
builder joins the interleaver's pins to the IFFT load bank, and the
upconverter and DAC stage lie along the east edge. The north-east corner east
of ``u_ci_mem1`` (404 um wide) holds the register port, TAP, BIST controller
and frame timer under their pads.

Every macro has a hard placement blockage 20 um wide around it, and the
standard-cell rows end at that halo, so that no Metal1 rail or filler cell
meets an SRAM's own Metal1. Row pieces shorter than 80 um are removed, since
every rail must cross a TopMetal1 strap (75.6 um pitch). This leaves the 60
and 78 um channels between the macros of a row without rows; they carry
routing only. The clock trunk enters from the ``core_clk`` pad through the
channel between ``u_fft_mem1`` and ``u_fft_mem2``.

DAC output stage
----------------

The cells in front of each ``dac_data`` pad are placed before global
placement by ``flow/scripts/dac_place.tcl`` and stay fixed (FIRM) through it.
The script follows each pad's input back to its driver, and from a gate to
the registers that feed it, so that it finds the upconverter's output
register and, on the low byte, the test-mode multiplexer of ``exc_core``
without naming them. Both go into the free row nearest to the pad's centre,
against the east core edge, with the driver outermost. Rows inside a macro
halo are skipped, which moves ``dac_data[0]`` to ``dac_data[2]`` above the
halo of ``u_fft_mem2``. The stage then drives its pad over a few microns of
wire. In the clock tree stage the pad drivers are sized to 2, because the
pads' 59 fF input gives a size-1 cell a 0.9 ns edge, which adds up to 1.7 ns
of pad delay at the slow corner and far less at the fast one, and so
narrows the DAC window.

Clock tree
----------

The tree is built by ``flow/scripts/cts.tcl`` after the chains are
stitched. The figures of the earlier trees that this section compares with
are from the flow run recorded in "Clock tree and global route" (commit
9083651), and those of the tree as built from the run recorded in "Detailed
route and GDS" (commit 89ce02c). In the whole run of commit 65b5f84 the
insertion delay is 2.933 ns at the slow corner on extracted parasitics
(``make measure``).

Each of the four group clock gates is first moved to the centre of the
bounding box of its own sinks, which is where the tree builder roots
that group's tree, so the gate cell (``sg13g2_slgcp_1``) drives a short net
and the trunk from the ``core_clk`` pad carries the distance on
``sg13g2_buf_16`` buffers. With all four gates at the common load centre the
gate of group 3 drove 1 mm of wire to its group's root, with a 0.93 ns edge,
and the far leaves came 3.86 ns after the pad. A ``sg13g2_buf_16`` beside
each gate drives the gate's output, since the test clock muxes are sinks of
small trees of their own near the muxes.

The tree builder clusters at most eight sinks on a leaf, for the Liberty
fanout limit of 8, and places buffers 350 um apart. At 100 um the far leaves
of group 3 sat 15 buffers below the gate and 4.4 ns after the pad. A level
costs 0.12 to 0.15 ns, nearly all of it in the buffer, and a 350 um span of
clock wire adds about 50 fF and 0.9 kohm, which a ``sg13g2_buf_16`` still
drives with an edge under 0.1 ns. Clock nets route on Metal4 and Metal5,
which the signal routes leave 95% free and whose wires have under half the
resistance of Metal2 and Metal3, and the tree is built with that wire. The
latest leaf is 3.57 ns after the pad at the slow corner on global-route
parasitics, a BIST register of ``u_fft_mem0`` at the south-west corner of the
core. Every group spans most of the core, so the four gates sit within
350 um of each other near its centre.

=============================================== =========== ==========================
group                                           sinks       gate location (um, die)
=============================================== =========== ==========================
0, IFFT engine, encoder, frame timer            1,426       1,594.1, 1,561.1
1, IFFT banks, filter, interleaver, stream      1,460       1,555.2, 1,549.8
2, IFFT kernel, upconverter I, SPI, BIST        1,424       1,896.5, 1,655.6
3, frame builder, upconverter Q, FIFO, TAP      1,422       1,626.2, 1,776.6
=============================================== =========== ==========================

The SRAM clock pins (``A_CLK``, ``A_BIST_CLK``) are taken off the tree before
it is built and joined afterwards to the node of their group's tree whose
arrival at the slow corner is nearest to 0.75 ns ahead of the group's mean
register leaf, at 0.5 ns a millimetre of distance from the pin. The node's
fanout stays within 8. The pins come 0.21 to 0.95 ns ahead, because the
nodes nearer the target are full or far from the macro, and the input hold
of the macros needs no delay cells beyond a few on the BIST inputs.

The forwarded clock is taken off the ``core_clk`` pad net before the tree is
built. Afterwards it branches from the ungated trunk and runs through its
own ``sg13g2_buf_16`` buffers, one every 400 um, to the ``dac_clk`` pad. The
node is chosen so that ``dac_clk`` leads the DAC registers' clock by about
1.8 ns at the slow corner, which centres the bus in its window when the
clock to output, the multiplexer and the difference of the two pads add
about 0.6 ns. The ``core_clk`` pad lies 2.4 mm from the ``dac_clk`` pad, so
even a branch from the pad net itself needs six buffers and arrives 1.52 ns
after the pad, and the lead is 1.10 ns. The bus then changes about 2.7 ns
after ``dac_clk`` at the slow corner (setup slack 1.04 ns) and 0.19 ns after
it at the fast corner (hold slack 0.14 ns), so it is not centred in its
window. In the whole run of commit 65b5f84 the lead is 1.09 ns, and the
setup margin at the slow corner and the hold margin at the fast corner are
0.82 and 0.12 ns (``make dac-timing``). No lead centres both corners, so the
margins are balanced by a designed delay in the DAC data path, as the
specification sets out under DAC timing. The window is judged with one corner
loaded at a time, because with both corners in one session the forwarded
clock takes its latency from the other corner. The flow's own SDC therefore
leaves the functional DAC window out of repair.

Pads
----

Pads are spread evenly over a span of each side on whole microns. No two pads
abut, and I/O fillers fill every gap, because some supply pads of the kit
break its rules where they touch another pad. Every pad has a 70 um bond pad
outside it. The table lists the pads of each side in order, west to east on
the north and south sides and south to north on the west and east sides.

===== ====== ===========================================================================================
side  pads   order
===== ====== ===========================================================================================
west  21     ``vdd_w0 vss_w0 strm_data[0:3] iovdd_w0 strm_data[4:7] strm_chan[0:1] iovss_w0``
             ``strm_sof strm_valid strm_ready strm_rst_n strm_clk vss_w1 vdd_w1``
north 16     west half: ``vdd_n0 vss_n0``; east half: ``rst_n frame_sync spi_sclk spi_cs_n spi_mosi``
             ``iovdd_n0 spi_miso jtag_tck jtag_tms jtag_tdi jtag_tdo iovss_n0 jtag_trst_n irq``
east  27     ``vdd_e0 vss_e0 iovdd_e0 dac_data[0:3] iovss_e0 dac_data[4:7] iovdd_e1 dac_clk iovss_e1``
             ``dac_data[8:11] iovdd_e2 dac_data[12:15] iovss_e2 vss_e1 vdd_e1``
south 8      ``iovdd_s0 vdd_s0 iovss_s0 test_mode vss_s0 iovdd_s1 core_clk iovss_s1``
===== ====== ===========================================================================================

Pad instances are named ``u_pad_`` followed by the port or supply name. The
gaps between pads are 42 um on the west side, 16 um on the east side and
12 um on the east half of the north side. ``dac_clk`` sits in the middle of
the DAC bus, so the bus bits lie within 950 um of it on either side. The
``core_clk`` pad is centred on the clock channel of the south row, at
x = 2,056 um in die coordinates. The six core VDD and six core VSS pads are
spread over all four sides.

The DAC bus and ``dac_clk`` use ``sg13g2_IOPadOut16mA``. At the 8 pF board
load the 16 mA and 30 mA pads have the same delay within 0.1 ns (slow corner
rise 3.96 ns against 3.92 ns, fast corner rise 1.66 ns against 1.75 ns), and
the bus and its forwarded clock leave through the same pad type, so their pad
delays cancel in the DAC window. The 16 mA pad draws half the switching
current of the 30 mA pad from IOVDD for the 17 outputs that switch together.
Its edges are slower: at the slow corner the rise time at 8 pF is 3.1 ns
against 2.1 ns. The load lies above the pad's Liberty limit (2.1 pF at the slow
corner) and inside its delay table (15 pF), so the outside pins of these pads
are listed under ``[[timing.macro_pin]]`` in the sign-off configuration.

Power grid
----------

The grid is built by ``flow/scripts/pdn.tcl`` after scan replacement.

=============== ============ ============ ========== ===========================================
layer           width (um)   pitch (um)   direction  use
=============== ============ ============ ========== ===========================================
Metal1          0.44         3.78         horizontal cell rails
Metal5          3.0          30.0         horizontal over each SRAM, joins VDD!, VDDARRAY!, VSS!
TopMetal1       4.0          75.6         vertical   core straps
TopMetal2       4.0          75.6         horizontal core straps
TopMetal1/2     10.0         ring         both       core ring, 5 um between VDD and VSS, 4.5 um from the core
=============== ============ ============ ========== ===========================================

The ring is joined to the twelve core supply pads on TopMetal1 and TopMetal2.
Each SRAM has VDD! over the 39 um periphery at its pin edge, VDDARRAY! over the
array and VSS! over both, all as upright Metal4 stripes. The Metal5 stripes
over it, VDD and VSS 15 um apart, cross every band and meet the TopMetal1
straps above. TopMetal2 lines wider than 5 um keep 5 um from any line that
runs beside them for more than 50 um. The ring lines meet this by their
spacing, and the straps stay at 4 um, below the width at which the rule
applies. A strap still counts as the ring's neighbour, so the straps are
centred on the core and the outer ones stay about half a pitch from the
ring whatever the core size. With a fixed offset of 13.6 um the last strap
of the 2,509.92 um core came within 2 um of the ring.
``scripts/check_floorplan.tcl`` measures the rule on every TopMetal2 supply
shape.

Routing and final layout
------------------------

Global routing (``flow/scripts/grt.tcl``) first puts an ``sg13g2_antennanp``
beside every signal input of an SRAM or pad and beside every gate that an
SRAM or pad output drives (``flow/scripts/macro_diodes.tcl``). The
abstracts of those blocks hide gates and metal that ``check_antennas`` does
not count: the pads' views carry no antenna values, and an SRAM's own wire
behind an input takes up to 41% of the limit. A diode on the same net near
the pin gives the pin's part of the net a diffusion of its own through a
short wire; the rows stop 20 um off the SRAMs and further off the pads, so
the diodes stand in the first rows in front of their pins. Each later stage that puts a buffer in front of such
a pin gives the pin's new net a diode before it routes the change, and
``flow/scripts/final.tcl`` reports every pin without one within 40 um of
the nearest row spot (``build/flow/reports/final_macro_diodes.rpt``). ``make antenna-gds`` then
measures the antenna ratios on the final GDS with the gates and metal inside
the blocks (the README's command table).

Global routing then reserves 65% of Metal2, 50% of
Metal3 and 15% of Metal4 and Metal5 for the detailed router, and then
repairs setup and hold again on the routed parasitics, because setup reads
about 0.4 ns worse there than on placement parasitics.
``flow/scripts/route.tcl`` routes the nets globally once more in its own
session, inserts antenna diodes with a ratio margin of 20%, fills every row
with ``sg13g2_fill_1`` to ``sg13g2_fill_8`` and runs the detailed router on
Metal2 to Metal5, which reaches the cell pins on Metal1. Decap cells are not used, because some of them break
M1.b beside other cells. Nets that still break an antenna rule after
detailed routing get diodes in a second round, with the filler taken out
and put back around them.

After each detailed route of the ECO and ``fill_setup`` stages, every gate
whose cumulative antenna ratio ``check_antennas`` reads within 10% of the
limit of 200 gets a diode beside it, and its net is routed again.
``check_antennas`` counts the gate areas of the cells' LEF, while the
kit's deck counts the gates drawn in the GDS and reads such a net slightly
higher: on the layout of commit fe404e0's flow it read three nets at 200.1
to 200.8 where ``check_antennas`` had read 198.4 to 199.9, and
``repair_antennas`` on a routed database repairs only what
``check_antennas`` reads over the limit, whatever its margin.
``flow/scripts/final.tcl`` lists every gate still within 10% of the limit
(``build/flow/reports/final_antenna_margin.rpt``).

The ECO stage (``flow/scripts/eco.tcl``, described in the scan chapter)
is followed by ``flow/scripts/fill_setup.tcl``, which judges setup with the
GDS fill that no extraction of the routed database holds: it scales the
wire capacitance by the fill's average share and, where an output's slack
in mode func is under 0.5 ns and the gate ahead of the output's pad driver
lies over 100 um away, moves that driver next to the gate, because a long
wire can pass more fill than the average and such a net could not be
buffered by the repair. Hold is then repaired in func, shift and capture,
and the changes are routed.

``flow/scripts/final.tcl`` writes ``build/flow/final.odb`` and
``build/flow/final.def`` ahead of extraction. The GDS is streamed from the
DEF by KLayout with the kit's cell, pad and SRAM layouts. The kit's
``sealring.py`` then adds a seal ring over the whole 3,250 um die, and its
``filler.py`` adds metal fill on Metal1 to Metal5 and TopMetal1 and
TopMetal2 inside the ring. Activ and GatPoly fill are left out, because the
kit's step for them had not ended after half an hour on a die of this size.
``flow/scripts/gds_finish.py`` copies the shapes of the seal ring and the
fill cells into the top cell ``barberry_exc``, so that the GDS holds no cell
that the database lacks.

Spare cells
-----------

``flow/scripts/spares.tcl`` adds the spare cells in the placement stage,
after global placement and before electrical repair, so that repair,
legalization, the clock tree and the reset buffering are all built with
them in place.

Count. The cluster of fourteen cells (two NAND2, two NOR2, two inverters,
an XOR2, a MUX2, an AOI21, an OAI21, two buffers and two scan flops) is
repeated round(0.01 x logic cells / 14) times. After global placement the
design has 52,895 logic cells (fill, tie, antenna and decap cells, pads and
macros left out), which gives 38 clusters: 532 spare cells and 152 tie
cells, about 1% of the logic. Each gate and flop takes the drive strength
that the design uses most at that point: size 1 in every family (for
example 11,256 ``sg13g2_nand2_1`` against 1,424 ``sg13g2_nand2_2``).
Buffers only appear with repair, after this step; they take size 1, which
release 1.0's final database uses for 4,815 of its 6,345 buffers. A
cluster's 29 tied inputs (gate inputs, and D, SCD and SCE of both flops)
share four ``sg13g2_tielo`` cells, at most eight inputs each.

Places. One cluster sits at each unit of control logic, at the median
point of its registers after global placement: the SPI registers, the frame
timer, the sequencers of the encoder, the interleaver, the frame builder and
the IFFT engine, the BIST controller and the TAP. The patterns that pick a
unit's sequencer registers are listed in the script, and a pattern that
matches no register stops the flow. The other 30 clusters are spread over
the standard-cell area: the candidates are the points of a 40 um grid with
at least 20 logic cells within 40 um in each direction (1,339 of 3,969
points), and each cluster in turn takes the candidate farthest, by
Manhattan distance, from every cluster placed before it. No point lies
within 30 um of the core's edge, within the macro halo (20 um) and 15 um
more round each SRAM, or within 60 um of the DAC stage's registers and
multiplexers. The cells of a cluster are set in two rows about the point,
and detailed placement makes them legal (they moved 0.1 um on average in a
trial on release 1.0's placement, 13.5 um at most); they are then set
LOCKED, and no later stage moves or resizes them.

Connections. Each spare flop takes the clock of the group clock gate and
the reset of the functional register behind a group gate nearest to its
cluster's point (one with a unit reset of 16 loads or more). The flow
writes each cluster's point, place, gate and reset to
``build/flow/spares.txt``; in the runs of this base each cluster took the
gate and reset of the unit round it, for example group 2 and ``grst_n[2]`` beside the SPI registers, and group 0
and ``unit_rst_n[0]`` beside the IFFT engine's sequencer. The clock tree
builder then places the flops on leaves of that gate like every other
sink, and ``repair_design`` buffers the reset with them among its loads.
The stitching skips every ``spare_*`` flop by name and gives it no scan
tie, so the spare flops are on no chain. Gates and tie cells are
``dont_touch``; the flops are not, because a ``dont_touch`` sink stops the
tree builder, and with D tied and Q open they have no timed path that
repair could act on. ``make spares`` shows that none moved or changed its
cell between placement and the final database.

Checks
------

``scripts/check_floorplan.tcl`` reads a database (``build/flow/place.odb`` by
default) and the flow settings, and fails on any of these:

- utilization outside 50% to 56%
- a macro missing, overlapping another, outside the core, in the wrong row order
  or orientation, with a channel under 40 um, or with less than 140 um of open
  core in front of its pin edge
- a macro without its 20 um hard blockage, or a placed cell inside one
- a pad on another side than the table above, a north signal pad on the west
  half, a side with another pad count, or a supply pad that abuts a pad
- routing layers other than Metal2 to Metal5 in the settings, or a signal wire
  above Metal5
- a TopMetal2 supply line over 5 um wide within 5 um of a parallel line over
  a run of 50 um
- fewer or more than eight scan chains, or chain lengths more than 5% apart,
  with each chain traced from its ``strm_data`` pad through buffers, hold
  delay cells and lockup latches

Before the chains are stitched, ``CHECK_UNSTITCHED=1`` reports the chain
checks as not run. ``tests/floorplan/run.sh`` runs the checks on a database
and on three broken cases in ``tests/cases/`` (a rotated macro, a clock pad
on the north side, macros without blockages), each of which must fail its
own check.
