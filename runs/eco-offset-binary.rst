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
``route``    removes the wires of the nets whose pins changed or that reach a new cell, routes them again (86 nets), and fails on any antenna violation
``final``    writes the database, DEF and netlist; the GDS gets the seal ring and fill as in the flow
============ ==============================================================

``make signoff-eco`` then runs ``signoff/barberry_exc_offset_binary.toml``
(variants func and shift, the locked limits of release 1.0, a ``[frozen]``
table from release 1.0's final database), the power and IR runs and the
project checks on the ECO's database, and ``make eco-dac-stage`` compares the
DAC stage with release 1.0.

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

The run recorded here
---------------------

The ECO's steps ran with ``make eco-final`` at commit 6d117c2 (eight
threads) on release 1.0's database in the build folder of the clean-checkout
release run of commit fa7c56a, whose stages ``make`` found unchanged. The
whole sign-off of both variants then ran by hand, side by side at seven jobs
each, with ``--record`` (not ``--release``)::

    signoff run signoff/barberry_exc_offset_binary.toml -j 7 -D variant=func --record --out build/signoff/eco_func
    signoff run signoff/barberry_exc_offset_binary.toml -j 7 -D variant=shift --record --out build/signoff/eco_shift

The verdict of variant func, after 81 minutes::

    SIGNOFF PASS barberry_exc_offset_binary-func: 30 passed; not applicable: rebuilt, levels, faults, record

Variant shift: the out-of-memory killer stopped its run about an hour in,
when it held 17 GB beside variant func, the capture and BIST power runs and
the project checks. By then 22 checks had passed (lock, design,
size, structure, equiv, frozen, antenna, placement, bench, parasitics,
electrical, slack, corners, crossings, grid, power, constrained, clocks,
exceptions, sdc, coverage, routing) and none had failed. It was started
again beside the ``--release`` run of variant func, and stopped by hand
after 31 minutes, with 16 checks passed and none failed, when the two runs
left 1 GB of memory free and neither could end before this record was
written. Variant shift has no verdict in this session. Between the two runs
every check but ``macros``, ``gatesim``, ``rtl``, ``mutants``, ``ir``,
``drc`` and ``lvs`` passed for it; those read the same netlist, database
and GDS as variant func, whose run passed them, but the shift variant's own
runs of them were not made.

The power and IR runs of capture and BIST at the slow corner and of func and
shift at the typical corner ran as in ``make signoff-eco``, two at a time,
each 2 of 2.
The project checks ran on the ECO's database with the parasitics of variant
shift, which sign-off extracts from the same layout as those of func:
``measure`` 17 passed, ``scan-sim`` 8 passed, ``xcheck-netlist`` 6 passed,
``bist-sim`` 2 passed, ``dac-timing`` 65 passed, ``fill-timing`` 8 passed,
each with 0 failed, and ``eco-dac-stage`` 78 passed, 1 failed (below).
``make handoff ECO=offset_binary`` wrote 15 of 15 views, and ``make pinout
ECO=offset_binary`` found the pinout equal to ``doc/pinout.rst`` but for its
source line.

``runs/signoff.csv`` took the 24 recorded figures of
``barberry_exc_offset_binary-func`` from this run; the rows of
``barberry_exc-func`` and ``barberry_exc-shift`` are unchanged, and variant
shift of the ECO has no rows yet.

After the recorded run, variant func ran again with the release bars on the
same database (``signoff run signoff/barberry_exc_offset_binary.toml -j 10
-D variant=func --release --out build/signoff/eco_release_func``), and
ended after 71 minutes with::

    SIGNOFF PASS barberry_exc_offset_binary-func: 31 passed; not applicable: rebuilt, levels, faults

Its report has ``release: true``: the record check passed 26 of 26 against
the rows above, the main bench alone covered 93.9% of lines and 93.1% of
branches and caught 29 of 30 and 19 of 20 mutants, and its twelve runs took
59 s.

Not run: ``make signoff-eco`` as one command in a clean checkout, and
variant shift with ``--release`` (it has no rows in ``runs/signoff.csv``).

What changed in the database
----------------------------

Figures of sign-off ``frozen`` and ``size`` against release 1.0's final
database and synthesis:

============================ ================ ==================
figure                       release 1.0      ECO (release 1.1)
============================ ================ ==================
cells added                                   56
cells removed                                 10
cells moved, cells resized                    0, 0
nets routed again                             144 (90 unrouted by the ECO, 54 moved by the router)
synthesized cells            62,481           62,505
registers                    5,756            5,757
placed cells                 65,265           65,311
cell area                    962,575 um2      963,071 um2 (+495)
utilization                  54.06%           54.07%
wire length                  3,375,252 um     3,379,229 um (+0.12%)
vias                         427,768          428,123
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
the release run of commit fa7c56a and in the ECO's run:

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
capture  fast   +4.294       +4.289       +0.060       +0.060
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
release 1.0. ``make eco-dac-stage`` compared 75 nets of the stage and the
clock arrival of each DAC register::

    FAIL clknet_0_u_core\/gclk\[2\]_regs (clock branch) was rerouted
    wires: 75 nets of the DAC stage compared
    PASS slow: DAC register clock arrivals within 0.4 ps of release 1.0
    PASS fast: DAC register clock arrivals within 0.2 ps of release 1.0
    PASS slow: dac-timing figures within 1.0 ps of release 1.0
    PASS fast: dac-timing figures within 1.0 ps of release 1.0
    78 passed, 1 failed

Every data net from the DAC registers through the delay cells and pad
drivers to the pads, and every net of the ``dac_clk`` branch, keeps its
wires. The one net that moved is the root net of the clock group that holds
the DAC registers (and the SPI registers), which the detailed router moved
while it cleared its violations round the new wires; the DAC registers'
clock arrivals moved by 0.4 ps at most. The check is stricter than the work
order, which asks for the data nets and the ``dac_clk`` branch, and it stays
failed, with a row in ``signoff/pending``. Not tried: holding that net's
wires through detailed routing.

Power and IR drop
-----------------

Slow corner unless marked, VDD, with the core rail (without the pads):

================ ============================ ============================
run              release 1.0                  ECO
================ ============================ ============================
func             86.0 mW (53.5), 0.59%        86.0 mW (53.5), 0.59%
shift            38.0 mW (22.8), 0.23%        not recorded (power 6 of 6 passed in the stopped run)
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
about 2.2 s: the twelve runs took 65 s (func) in this run, at seven jobs
beside the other variant, against 48 and 45 s in the
release run of release 1.0. Coverage with both benches 99.5% of lines and
99.4% of branches; mutants 29 of 30 and 19 of 20 by the main bench alone,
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
