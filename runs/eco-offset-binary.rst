Offset-binary ECO on release 1.0
================================

The ECO adds ``OFFSET_BINARY`` (CTRL bit 1, see the interface chapter) to the
routed database of release 1.0 (commit fa7c56a). Everything of it lives in
``eco/offset_binary/``: the patches of the RTL, model, unit tests and bench,
the Tcl of its layout steps and the comparison of the DAC stage. ``make
eco-final`` applies the patches to a copy in ``build/eco/offset_binary/src``,
synthesizes the patched RTL with the flow's own synthesis (the ECO's
``files.synth``), and runs these steps on release 1.0's ``final.odb``, each
saving its database and rerun only when its inputs' contents change:

============ ==============================================================
step         what it does
============ ==============================================================
``cones``    flattens the resynthesized netlist and writes the fan-in cones of the new register and of ``rd_hold[1]``, whose read-back changes (``cones.py``)
``edit``     adds the new register as a scan flop with the clock leaf, reset and scan enable of CTRL bit 0, copies both cones (47 cells, six of them shared), removes the 10 cells of ``rd_hold[1]``'s old cone that lost their loads, puts one XOR between ``dac_data[15]``'s D net and its D pin, stitches the new flop after CTRL bit 0 on chain 5, buffers start nets that the new cells would load over the fanout limit of 8, and buffers the new long nets with every start cell and net held
``place``    legalizes the new cells with every start cell locked; the fillers are taken out and put back but for those under a new cell
``route``    removes the wires of the nets whose pins changed or that reach a new cell (90 nets), holds the wires of the 75 nets of the DAC stage as obstructions of their own shapes with their pins taken off, and routes globally and in detail
``release``  puts the held nets' pins and wires back and removes the obstructions, in a session of its own, and fails on any antenna violation
``final``    writes the database, DEF and netlist; the GDS gets the seal ring and fill as in the flow
============ ==============================================================

``make signoff-eco`` then runs ``signoff/barberry_exc_offset_binary.toml``
(variants func and shift side by side, the second 20 minutes after the
first; the locked limits of release 1.0, a ``[frozen]`` table from release
1.0's final database), then the power and IR runs two at a time beside the
project checks on the ECO's database, of which ``make eco-dac-stage``
compares the DAC stage with release 1.0 as extracted by ``make
eco-reference`` (sign-off's parasitics check alone on release 1.0's
database, and ``make dac-timing`` on it).

What failed on the way
----------------------

Each of these stopped a run of the ECO's steps or of sign-off and was fixed
at its cause before the run recorded below.

- The detailed placer also legalizes unplaced cells, so fillers set aside as
  unplaced were placed again (``DPL-0036``). The fillers are now destroyed
  and made again at their places, but for those under a new cell.
- ``filler_placement`` filled over the fillers put back, since the placer
  had not read the rows again (``DPL-0033`` with every filler overlapping its
  twin). ``check_placement`` now runs first.
- ``set_dont_touch`` is stored in the database, so removing a filler of the
  edited database failed (``ODB-0362``). The edit clears it before writing.
- With the XOR beside the register, the router ran the sum net 730 um on
  Metal2 straight into the XOR's input, a cumulative Metal2 ratio of 275 and
  then 327 against 200. Release 1.0 had reached the register's D pin over a
  hop to Metal3. An antenna diode by the sum's driver did not help, because
  the Metal2 piece at the XOR was joined to the driver only through Metal3;
  a diode at the XOR would have entered the keep-out; routing the net again
  above Metal2 left 49 router violations after six iterations and was
  stopped. The XOR now sits by the sum's driver, outside the keep-out, and
  the long wire ends at the register's D pin as before: 0 antenna
  violations.
- The resizer could not buffer the XOR's output net, whose load, the DAC
  register, is held (``RSZ-3006``). The XOR drives it alone, as the sum's
  driver did.
- Sign-off ``structure`` found six nets with two drivers: a cell shared by
  the two cones was made twice. Each cell is now made once.
- Sign-off ``frozen`` rejected the 75 fillers listed in ``except``, since
  it does not count fillers as placed cells. They were dropped from the list.
- Sign-off ``electrical`` found three pins over the fanout limit of 8 in
  every mode and corner: ``req_addr[0]`` and ``req_addr[1]`` (10 loads with
  the new cones) and the reset buffer of the SPI registers (9). Start nets
  that the new cells load beyond the limit now hand the new loads to a
  buffer of their own. In the next run the reset buffer still drove 9, the
  new buffer taking the place of the new load, so a net whose old loads fill
  it takes the buffer on the net ahead of its own driving buffer (the reset
  and the scan enable of the new register).
- In the ECO run of commit 6d117c2 the detailed router, clearing its
  violations round the new wires, ripped up and rerouted
  ``clknet_0_u_core/gclk[2]_regs``, the root net of the clock group that
  holds the DAC registers, and ``make eco-dac-stage`` failed on it (78
  passed, 1 failed; the DAC registers' clock arrivals moved by 0.4 ps at
  most). The route step now holds the wires of all 75 nets of the DAC
  stage (the list of ``eco/offset_binary/dac_nets.tcl``, which the check
  reads too): each wire stands as routing obstructions of its own shapes
  while the routers run, and a step of its own puts it back.
- Holding those nets by marking them special stopped the detailed router
  twice: first on release 1.0's route guides, which it still read for them
  (``DRT-0218``, guide not connected to the design), and, with the guides
  cleared, with a crash (signal 11) in ``io::Writer::updateDbAccessPoints``
  after routing had ended with 0 violations. The nets now lose their pins
  as well as their wires while the routers run, and are not marked
  special. A round trip of hold and release on release 1.0's database, with
  no routing between, gave a ``NETS`` section of the DEF equal to the
  start's once the pins were connected again in reverse order (in forward
  order, only the order of each net's pins differed).
- ``make eco-reference`` first ran sign-off with ``--only lock`` alone: the
  commas of ``lock,design,parasitics`` in the stage's command split it into
  arguments of make's ``call``. The list is a variable now.

The release run
---------------

In a clean checkout of commit 5000ab8 (``git clone`` of the project and
``git checkout``, an empty build folder under ``/var/cache``), one command
ran the whole::

    make signoff-eco SIGNOFF_FLAGS=--release

It began 07:19 and ended 11:07 with ``signoff-eco: 127 minutes, exit 0``
and ``make exit 0`` (228 minutes in all). Its phases:

- the ECO's synthesis and the flow of release 1.0, synthesis to GDS at
  eight threads: to 08:46 (87 minutes, beside ``bash .ci/run`` and the
  runs in release 1.0's build folder below, against 62 minutes alone in
  release 1.0's release run). ``final.odb`` and ``final.def`` equal those of
  release 1.0's clean-checkout release run byte for byte (``sha256sum``),
  and ``strmcmp -s`` of the two ``final.gds`` ended with exit 0;
- the ECO's steps ``edit`` to ``final`` (``cones`` had run after the
  ECO's synthesis) and ``make eco-reference``: to 09:00. The ECO's ``final.odb``, ``final.def``, ``route.odb`` and the lists
  of added cells, routed nets and held wires equal byte for byte those that
  the same steps built in release 1.0's build folder at commit 70603ce
  (the ECO's ``synth.v`` differs only in the source paths of its
  attributes);
- variant func from 09:00, at seven jobs, 65 minutes::

      SIGNOFF PASS barberry_exc_offset_binary-func: 30 passed; not applicable: lock, rebuilt, levels, faults

- variant shift from 09:20, at seven jobs, 67 minutes::

      SIGNOFF PASS barberry_exc_offset_binary-shift: 30 passed; not applicable: lock, rebuilt, levels, faults

- the four power and IR runs two at a time beside the project checks, from
  10:27 to 11:07: capture, BIST, and func and shift at the typical corner
  each 2 of 2 (power and ir); ``measure`` 17, ``scan-sim`` 8,
  ``xcheck-netlist`` 6, ``bist-sim`` 2, ``dac-timing`` 65, ``fill-timing``
  8 (worst setup with the fill +0.134 ns, hold +0.098 ns) and
  ``eco-dac-stage`` 79 passed, each with 0 failed.

After the run, in the same checkout, ``make handoff ECO=offset_binary``
wrote 15 of 15 views and ``make pinout ECO=offset_binary`` found the pinout
equal to ``doc/pinout.rst`` but for its source line.

Both reports have ``release: true``; the record check passed 26 of 26 in
each against the rows of ``runs/signoff.csv``; the main bench alone covered
93.9% of lines and 93.1% of branches and caught 29 of 30 and 19 of 20
mutants. ``lock`` was not applicable, since the checkout did not lie beside
the project's lock; run from the project's own checkout at the same commit
(``signoff run signoff/barberry_exc_offset_binary.toml -D variant=shift
--only lock``) it passed 1 of 1, and ``signoff lock`` found 0 of 66 locked
files missing or changed.

With the variants side by side the machine's free memory fell to 0.8 GB
at 10:03 (a sample every 30 s of ``free``), when variant func ran its
layout checks and variant shift its own; no process was killed.

Runs in release 1.0's build folder
----------------------------------

Before the release run, the ECO's steps at commit 70603ce ran in the build
folder of release 1.0's clean-checkout release run (whose stages ``make``
found unchanged), and these ran on their database:

- ``signoff run signoff/barberry_exc_offset_binary.toml -D variant=func
  --only lock,design,parasitics,frozen,goals,routing,antenna``: lock,
  design, antenna, frozen, parasitics and routing passed; frozen gave 56
  cells added, 10 removed, 0 moved, 0 resized and 140 nets routed again
  (goals ends in error in such a partial run, for want of the bench's
  figures);
- ``make dac-timing`` and ``make eco-dac-stage`` on those parasitics: 65
  passed, and 79 passed, 0 failed;
- ``--only lock,design,drc,lvs,equiv,electrical``: all six passed (drc 3
  of 3, lvs 26 of 26, beside the two record runs and then the release
  run's flow);
- the record checks of ``make record-eco`` with ``--record``, both variants
  side by side: the 24 rows of each variant in ``runs/signoff.csv`` (func's
  renewed, shift's new); goals ended in error in both, since ``frozen``,
  which gives the goals' figures, was not among the checks, and
  ``record-eco`` now runs it;
- ``make eco-pictures``, ``make handoff ECO=offset_binary`` with the
  parasitics of the first run above (15 of 15 views), and ``make pinout
  ECO=offset_binary`` (equal to ``doc/pinout.rst`` but for its source
  line).

``bash .ci/run`` in a clean clone of commit 5000ab8 with an empty HOME ended
with exit 0 and ``22 passed, 0 failed`` after 27 minutes, beside the release
run's flow.

Earlier run (commit 6d117c2)
----------------------------

The ECO's first whole sign-off ran at commit 6d117c2, before the route step
held the DAC stage, with ``--record``: variant func passed (30 passed), and
then passed with ``--release`` (31 passed, 71 minutes); variant shift was
stopped twice without a verdict (once by the out-of-memory killer beside
variant func, the power runs and the project checks, with 22 checks passed
and none failed; once by hand, with 16 passed); and ``make eco-dac-stage``
failed on the rerouted clock root net (see above). Its figures equal those
below within 1 ps, but for 144 nets routed again.

What changed in the database
----------------------------

Figures of sign-off ``frozen`` and ``size`` against release 1.0's final
database and synthesis, in the release run of commit 5000ab8:

============================ ================ ==================
figure                       release 1.0      ECO (release 1.1)
============================ ================ ==================
cells added                                   56
cells removed                                 10
cells moved, cells resized                    0, 0
nets routed again                             140 (90 unrouted by the ECO, 50 moved by the router)
synthesized cells            62,481           62,505
registers                    5,756            5,757
placed cells                 65,265           65,311
cell area                    962,575 um2      963,071 um2 (+495)
utilization                  54.06%           54.07%
wire length                  3,375,252 um     3,379,226 um (+0.12%)
vias                         427,768          428,118
timed endpoints              50,497           50,507
============================ ================ ==================

The 56 cells: the new register (``sg13g2_sdfrbpq_1``), 47 cells of the two
cones, the XOR, three buffers that the resizer put on the new register's
1.2 mm net to the XOR, and four fanout buffers (``req_addr[0]``,
``req_addr[1]``, and the reset and scan enable of the new register). The
goals of the configuration hold the ECO to these counts.

Setup and hold
--------------

Worst slack of each mode and corner, sign-off ``slack`` of variant func in
the release run of commit fa7c56a and in the ECO's release run of commit
5000ab8:

======== ====== ============ ============ ============ ============
mode     corner setup 1.0    setup 1.1    hold 1.0     hold 1.1
======== ====== ============ ============ ============ ============
func     slow   +0.474       +0.474       +0.315       +0.315
func     typ    +1.676       +1.676       +0.186       +0.186
func     fast   +2.348       +2.348       +0.103       +0.103
shift    slow   +1.019       +1.019       +0.324       +0.324
shift    typ    +3.249       +3.241       +0.192       +0.192
shift    fast   +3.801       +3.796       +0.101       +0.101
capture  slow   +0.768       +0.768       +0.323       +0.324
capture  typ    +3.267       +3.267       +0.186       +0.187
capture  fast   +4.294       +4.287       +0.060       +0.060
bist     slow   +0.474       +0.474       +0.315       +0.315
bist     typ    +1.676       +1.676       +0.186       +0.186
bist     fast   +2.348       +2.348       +0.103       +0.103
======== ====== ============ ============ ============ ============

Setup moves by at most 8 ps (shift and capture at the typical and fast
corners, on scan paths of the SPI registers) and hold by at most 1 ps; the
worst figures over every mode and corner, +0.474 ns setup at
``dac_data[15]`` and +0.060 ns hold in capture, are release 1.0's.

The DAC stage
-------------

``make dac-timing`` on the ECO's database gives setup 0.434 ns at the slow
corner and hold 0.292 ns at the fast one, and the bus changes 1.244 to
3.303 ns (slow) and 0.332 to 1.397 ns (fast) after ``dac_clk``, as in
release 1.0. ``make eco-dac-stage`` compared the wires of the 75 nets of the
stage (every data net from the DAC registers through the delay cells and
pad drivers to the pads, and every clock net from the DAC registers and the
``dac_clk`` pad back to the clock gate, the list of
``eco/offset_binary/dac_nets.tcl``) in the ECO's DEF with release 1.0's,
and the clock arrival of each DAC register at both corners on the sign-off
parasitics of each database (release 1.0's from ``make eco-reference``);
in the release run::

    wires: 75 nets of the DAC stage compared
    PASS slow: DAC register clock arrivals within 0.2 ps of release 1.0
    PASS fast: DAC register clock arrivals within 0.1 ps of release 1.0
    PASS slow: dac-timing figures within 1.0 ps of release 1.0
    PASS fast: dac-timing figures within 1.0 ps of release 1.0
    79 passed, 0 failed

Each of the 75 nets keeps its wires exactly; the route step held them (see
what failed on the way). The arrivals still move by up to 0.2 ps: nets of
the clock tree ahead of the clock gate, outside the stage, were routed
again by the router (``clknet_0_c_core_clk`` and ``c_core_clk_regs`` among
them), and new wires lie near the stage; which of these moves them was not
traced.

Power and IR drop
-----------------

Slow corner unless marked, VDD, with the core rail (without the pads):

================ ============================ ============================
run              release 1.0                  ECO
================ ============================ ============================
func             86.0 mW (53.5), 0.59%        86.0 mW (53.5), 0.59%
shift            38.0 mW (22.8), 0.23%        38.0 mW (22.8), 0.23%
capture          89.6 mW (73.3), 0.75%        94.0 mW (73.3), 0.75%
BIST             81.7 mW (74.4), 0.73%        81.7 mW (74.4), 0.73%
func, typical    106.5 mW (66.9), 0.59%       106.5 mW (66.9), 0.59%
shift, typical   45.9 mW (27.5), 0.22%        45.9 mW (27.5), 0.22%
================ ============================ ============================

Capture draws 4.4 mW more than in release 1.0, all of it in the pads: its
workload is two core cycles, and the pads' share follows the DAC bits that
toggle in them. The core rail and the IR drop are those of release 1.0.
This was read from the figures, not traced further.

Bench
-----

The bench patch chains the new test ``format`` onto the ``jtag`` run
(``+test=jtag,format``), since the bench may have at most 12 runs. It adds
about 2.2 s: the twelve runs took 59 s in each variant of the release run
of commit 5000ab8, at seven jobs beside the other variant (65 s in the run
of commit 6d117c2), against 48 and 45 s in the release run of release 1.0.
Coverage with both benches 99.5% of lines and 99.4% of branches (run of
commit 6d117c2); main bench alone 93.9% and 93.1% in the release run;
mutants 29 of 30 and 19 of 20 by the main bench alone,
the survivors being those of release 1.0. Mutants made by hand in the new
logic (the XOR dropped or moved to bit 14, the idle zeros not inverted, the
bit not reset, read-back bit 1 missing or swapped, the bit written from
``wr_data[0]`` or ``[2]`` or by any register write, the DAC register reset
to the bit, the format applied one edge early or two late) each failed the
``jtag,format`` run alone, and each RTL mutant failed the ``spi_regs`` or
``upconv`` unit test; the last two were not run against the unit tests.

Pictures
--------

``make eco-pictures`` draws release 1.0's routed die
(``release-1.0-routed.png``), the ECO's with a cross on each new cell
(``eco-offset-binary-routed.png``: the cones at the SPI registers in the
middle of the die, the buffers towards the east edge and the XOR at the DAC
column), and the DAC column from ``dac_data[8]`` to ``dac_data[15]`` with
the supply grid and the signal wires (``eco-offset-binary-dac-stage.png``,
the XOR crossed near its foot).

.. image:: release-1.0-routed.png
   :width: 45%

.. image:: eco-offset-binary-routed.png
   :width: 45%

.. image:: eco-offset-binary-dac-stage.png
   :width: 30%
