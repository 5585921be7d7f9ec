SPI and TAP inputs from the falling edge, and the scan enable in capture
========================================================================

The layout of the spare-cell base timed again, and built again from
placement, under constraints that follow the interface chapter's port
timing and clock phases, with the scan enable timed in mode capture. The
design's function, the RTL and the bench are unchanged.

What changed and why
--------------------

- ``spi_mosi``, ``spi_cs_n`` (``flow/sdc/func.sdc``, and so ``bist.sdc``,
  and ``flow/sdc/flow.sdc``) and ``jtag_tms``, ``jtag_tdi``
  (``flow/sdc/common.sdc``) take their input delays from the falling edge
  (``-clock_fall``), as the interface chapter's port table gives (commit
  6a13f43). Before, they were launched from the rising edge, so setup was
  checked with 60 ns to the sampling edge where the interface leaves 10 ns,
  and hold at the sampling edge itself.
- ``spi_sclk`` and ``jtag_tck`` are created with a 40 ns high and a 50 ns
  low phase in a 90 ns period, both phases at the shortest that the
  interface allows (commit 6a13f43); before, 50% of 100 ns. The interface
  chapter now states the phases (40 ns high and 50 ns low at least, commit
  0ad6d0e).
- Mode capture no longer holds ``strm_valid`` at 0 (``flow/sdc/shift.sdc``
  with ``scan_enable_value`` 0): it is a tester input with 4.63 ns (0 ns at
  the earliest), timed to every chain flop's SCE pin, the group gates' test
  enables and the stagger counter (commit 78e3454). The scan-data arcs
  stay timed in capture, since the capture edge launches what the first
  shift takes one core period later.
- The flow's ECO stage gives the 32 falling-edge SPI flops a scan-enable
  branch of their own and repairs setup in mode capture too (commits
  78e3454 and b29d312), for finding K5 of the design review.
- ``make port-timing`` (``scripts/port_timing``) times what the mended
  constraints cover and fails where a launch edge, a budget, a slack or
  the reach of ``strm_valid`` is not as the interface allows; it is in
  ``make signoff``'s project checks, and ``make checks-selftest`` runs it
  on the placed database with the constraints of commit f8585d1
  (``tests/cases/port_timing_rising_edge``), where it must fail.

The run
-------

The flow ran in the project's build folder at eight threads on a new
machine, from an empty build folder: synthesis to the power grid at
commit f8585d1 (whose inputs to those stages equal commit b29d312's),
placement to detailed route at commit 78e3454, and the ECO stage and
``final`` at commit b29d312, so every stage's inputs are those of commit
b29d312. Sign-off then ran variant func (12 jobs, ``--record``) and
variant shift (6 jobs, beside the end of func), the project checks on the
final database, and the power and IR runs of capture, BIST and the
typical corner. None of it ran in a clean checkout or with ``--release``.
``--record`` rewrote variant func's rows of ``runs/signoff.csv``; since
the run failed, that change was not kept, and the file still holds the
figures of release 2.0's base.

What failed on the way
----------------------

- The first placement put spi_miso's inverter, NAND and both registers
  by the pad (commit 6a13f43, to shorten the path that ``make
  fill-timing`` had found 0.210 ns short in release 2.0's base). The
  repair then resized the FIRM cells into overlaps (DPL-0033), hold buffers
  on the SPI reset could not be legalized (DPL-0036), and the register's
  clock branch behind a weak clock inverter took the output path to
  -1.615 ns at the clock tree stage (-0.877 ns without the move). The move
  was taken out (commit 78e3454).
- At the clock tree stage the scan enable reached the falling-edge SPI
  flops 2.945 ns late in capture (design review K5); the ECO stage's
  branch took that path to +1.626 ns on the same database before routing.
- The first ECO stage named each new net like its cell, and the written
  netlist declared a net and an instance of one name: Icarus rejected it,
  and ``make scan-sim``, ``xcheck-netlist`` and ``bist-sim`` failed. The
  nets take ``_x`` (commit b29d312) and the stage ran again.

Slack of the corrected paths, before and after
-----------------------------------------------

``make port-timing`` on the final database with sign-off's extraction
(``build/signoff/func/parasitics``, slow and fast corners), once with the
constraints of commit f8585d1 (``tests/cases/port_timing_rising_edge``:
45 passed, 39 failed) and once with those of commit b29d312 (84 passed,
0 failed). Each figure is the worst path of its kind from the timer's
report, in ns; the last column gives the launching edge and the time from
the input delay to the capture edge (inputs), from the launch to the output
delay (outputs) or between the edges (half-cycle paths). The table was
written by ``scripts/port_timing/compare.py`` from the two runs' rows.

======= ======================= ===== ============ ============ ============ ============ ============================================
mode    path                    check before, slow before, fast after, slow  after, fast  setup launch and budget (ns), before / after
======= ======================= ===== ============ ============ ============ ============ ============================================
func    in:spi_mosi             setup +53.941      +55.591      +3.941       +5.591       rise, 60.0 / fall, 10.0
func    in:spi_mosi             hold  +1.431       +0.467       +41.431      +40.467      -
func    in:spi_cs_n             setup +4.676       +6.118       +3.487       +5.422       rise, 10.0 / fall, 10.0
func    in:spi_cs_n             hold  +2.859       +1.247       +0.968       +0.253       -
func    in:jtag_tms             setup +55.409      +56.152      +5.409       +6.152       rise, 60.0 / fall, 10.0
func    in:jtag_tms             hold  -0.293       -0.179       +39.707      +39.821      -
func    in:jtag_tdi             setup +55.416      +56.161      +5.416       +6.161       rise, 60.0 / fall, 10.0
func    in:jtag_tdi             hold  +0.073       -0.022       +40.073      +39.978      -
func    out:spi_miso            setup +0.205       +4.012       +0.205       +4.012       fall, 10.0 / fall, 10.0
func    out:spi_miso            hold  +5.111       +1.804       +5.111       +1.804       -
func    out:jtag_tdo            setup +0.767       +4.285       +0.767       +4.285       fall, 10.0 / fall, 10.0
func    out:jtag_tdo            hold  +55.333      +52.086      +45.333      +42.086      -
func    half:spi_sclk:rise_fall setup +4.676       +6.118       +34.311      +36.208      rise, 50.0 / rise, 40.0
func    half:spi_sclk:fall_rise setup +0.205       +4.012       +3.487       +5.422       fall, 50.0 / fall, 50.0
func    half:spi_sclk:rise_fall hold  +50.968      +50.253      +49.694      +49.589      -
func    half:spi_sclk:fall_rise hold  +55.634      +52.254      +42.859      +41.247      -
func    half:jtag_tck:rise_fall setup +10.379      +11.133      +10.379      +11.133      rise, 50.0 / rise, 40.0
func    half:jtag_tck:fall_rise setup +0.767       +4.285       +0.767       +4.285       fall, 50.0 / fall, 50.0
func    half:jtag_tck:rise_fall hold  +49.584      +49.557      +49.584      +49.557      -
func    half:jtag_tck:fall_rise hold  +55.333      +52.086      +39.707      +39.821      -
capture se:sce                  setup no path      no path      +0.361       +1.186       -
capture se:gates                setup no path      no path      +0.846       +4.277       -
capture se:stagger              setup no path      no path      +0.856       +4.294       -
capture count:sce               setup 0 of 5673    0 of 5673    5673 of 5673 5673 of 5673 -
capture count:gates             setup 0 of 4       0 of 4       4 of 4       4 of 4       -
capture count:stagger           setup 0 of 2       0 of 2       2 of 2       2 of 2       -
capture se:sce                  hold  no path      no path      +1.241       +0.196       -
capture se:gates                hold  no path      no path      +4.559       +1.558       -
capture se:stagger              hold  no path      no path      +4.442       +1.516       -
capture count:sce               hold  0 of 5673    0 of 5673    5673 of 5673 5673 of 5673 -
capture count:gates             hold  0 of 4       0 of 4       4 of 4       4 of 4       -
capture count:stagger           hold  0 of 2       0 of 2       2 of 2       2 of 2       -
======= ======================= ===== ============ ============ ============ ============ ============================================

Before the mend, the SPI and TAP inputs were given 60 ns from the rising
edge where the interface leaves 10 ns from the falling one, the paths
from the rising to the falling edge 50 ns where the high phase may be
40 ns, and no path from ``strm_valid`` was timed in capture. On this
layout, which was repaired under the new constraints, the old ones also
read hold misses at ``jtag_tms`` (-0.293 ns slow, -0.179 ns fast) and
``jtag_tdi`` (-0.022 ns fast), since they let the input change at the
rising edge that samples it, where the interface has it change no earlier
than the falling edge after it. The outputs'
budgets are the same 10 ns under both.

Results
-------

============================== ============================================================
check                          result on the final database of commit b29d312
============================== ============================================================
sign-off, variant func         SIGNOFF FAIL barberry_exc-func: 26 passed; failed:
                               crossings, slack, clocks, each from timing the scan
                               enable in capture (below); not applicable: frozen,
                               rebuilt, levels, faults, record; 90 minutes at 12 jobs
                               beside the other runs
sign-off, variant shift        had not ended when this record was written (six jobs):
                               18 checks passed so far (lock, design, size,
                               structure, equiv, antenna, placement, bench,
                               parasitics, electrical, grid, routing, corners,
                               constrained, exceptions, sdc, coverage, macros);
                               crossings, slack and clocks failed on the same three
                               capture items
``make measure``               17 passed, 0 failed (utilization 54.2%, insertion delay
                               2.910 ns, chains 701 to 713, groups within 1.64%, hold
                               buffers 0.74%)
``make scan-sim``              8 passed, 0 failed
``make xcheck-netlist``        6 passed, 0 failed
``make bist-sim``              2 passed, 0 failed
``make dac-timing``            65 passed, 0 failed: setup margin 0.261 ns (slow), hold
                               margin 0.272 ns (fast)
``make port-timing``           84 passed, 0 failed (table above)
``make fill-timing``           **7 passed, 1 failed**: -0.209 ns at ``spi_miso`` (func,
                               slow) with the fill as grounded metal, as in release
                               2.0's base (-0.210 ns)
``make spares``                0 failed, no spare moved or resized since placement
``make pinout``                equal to ``doc/pinout.rst`` but for its source line
power and IR, capture, slow    105.1 mW, 0.74% on VDD: pass (2 of 2)
power and IR, BIST and typical not run: stopped to keep memory for the two variants
``make handoff``               not run on this database
CI, commit b29d312             ``bash .ci/run`` from a clean clone with an empty HOME:
                               20 passed, 0 failed, 37 minutes (beside the ECO stage)
============================== ============================================================

The three failed sign-off items of variant func, each listed in
``signoff/pending`` after that run had read the file (so it reports them
as failed, not open); ``signoff run --only crossings`` on the same
database afterwards reports its item as open, so the rows' keys match:

- ``slack``: hold in capture, -0.096 ns at the fast corner on 23 endpoints
  and -0.011 ns at the typical corner on 7, worst from ``strm_data[1]``
  through two hold buffers into ``u_strm_if/entry[34]`` (D), whose clock
  arrives through the stream clock multiplexer at 1.08 ns. The ECO's
  capture step repaired hold to +0.100 ns on its own extraction, but its
  route and ``mend`` steps come after it, reroute the changed nets and
  resize drivers, and no hold check follows them. The rest of sign-off's
  timing passes: setup +0.258 ns worst (``spi_miso``, func and BIST,
  slow), hold +0.089 ns worst outside capture.
- ``clocks``: port skew in capture at all three corners (1.351 ns at the
  slow corner against 0.5 ns): the two stagger registers, which the scan
  enable now reaches, run on the ungated core clock ahead of the group
  gates.
- ``crossings``: in capture ``u_jtag_tap.u_start_sync.meta`` feeds the SCD
  pin of ``bist_macro[2]``, the next flop on its chain, besides its second
  stage.

Second run: the three capture items
-----------------------------------

What changed (commits 75b78f1, e8fbe1f, b8533ae):

- ``flow/scripts/stitch.tcl``: a synchronizer's first stage (a flop fed
  across clocks whose Q drives one chain flop's D and nothing else) moves
  directly ahead of its second stage. The stitch log lists six moves: the
  reset synchronizers of groups 1 and 2, ``u_strm_rst_core``,
  ``u_jtag_tap/u_start_sync``, ``u_spi_regs/u_req_sync`` bit 0 and
  ``u_strm_if/u_wr_sync`` bit 2. Chain lengths are unchanged (701 to 713).
- ``flow/scripts/eco.tcl``: after ``mend`` the stage writes
  ``eco_mend.odb``, extracts it, repairs hold in func, shift and capture
  one mode a session on that extraction (margin 0.05 ns), and routes the
  cells that this adds (steps ``hold_extract``, ``hold_func``,
  ``hold_shift``, ``hold_capture``, ``hold_route``). The first try wrote
  its database after the extraction, which drops the router's patches,
  and the reroute then stopped on DRT-1010 (non-orthogonal wires); the
  database is now written first. That try ran on a copy of the database
  of commit b29d312: its capture step read -0.096 ns, as sign-off had.
- ``signoff/barberry_exc.toml``: ``[[timing.offset]]`` for
  ``u_core/u_clkrst/stagger*``. A clocks-only run on the database of
  commit b29d312 then passed port skew in capture (worst 0.408 ns at the
  slow corner, limit 0.5) and failed only on the pending row, which was
  removed.

The flow ran from the stitch stage to the GDS in the project's build
folder at eight threads, all stage inputs as at commit e8fbe1f. The ECO's
last hold step read capture at -0.116 ns (fast) on the mended database and
+0.059 ns after one delay cell (seven cells new or changed, 15 nets
rerouted); func and shift read +0.101 ns and were left alone. Sign-off
then ran both variants side by side at seven jobs each, in that folder,
not in a clean checkout and not with ``--release``.

============================== ============================================================
check                          result on the final database of commit e8fbe1f's flow
============================== ============================================================
sign-off, variant func         SIGNOFF FAIL barberry_exc-func: 28 passed; failed:
                               crossings, record; not applicable: frozen, rebuilt,
                               levels, faults (about 100 minutes at 7 jobs)
sign-off, variant shift        SIGNOFF FAIL barberry_exc-shift: 28 passed; failed:
                               crossings, record (about 100 minutes at 7 jobs, started
                               17 minutes after func)
slack (both variants)          pass: setup +0.279 ns worst (func and BIST, slow),
                               hold +0.029 ns worst (capture, fast), +0.101 ns outside
                               capture; capture setup +0.619 ns (slow)
clocks                         pass, port skew in capture included; clock-pin slew
                               90.4 ps (typical)
power and IR (in the variants) func 86.4 mW, 0.55% on VDD; shift 38.1 mW, 0.22%
drc, lvs, antenna, routing     pass in both variants
cell area, wire length         974,427 um2, 3,363,086 um
``make scan-sim``              passed (exit 0)
``make xcheck-netlist``        passed (exit 0)
``make bist-sim``              passed (exit 0)
``make spares``, ``pinout``    passed; pinout equal to ``doc/pinout.rst`` but for its
                               source line
CI, commit e8fbe1f             ``bash .ci/run`` from a clean clone with an empty HOME:
                               20 passed, 0 failed (about 55 minutes, beside the flow)
============================== ============================================================

What failed, and what was done after the variants:

- ``crossings``, in mode capture: with the stages joined, sign-off found
  that the logic between ``u_start_sync.meta`` and ``u_start_sync.q``
  (the second stage's scan multiplexer) takes ``strm_valid``, which the
  entry did not name as a gate. The entry now lists ``strm_valid`` under
  ``gated_by``, with the reason that the scan enable selects between two
  copies of the first stage's output. ``signoff run --only crossings`` on
  the same database then passed in both variants (SIGNOFF PARTIAL, 1
  passed, as a partial run reports).
- ``record``: the figures differ from ``runs/signoff.csv``, which holds
  the record of release 2.0's base under the old constraints:
  ``timed_endpoints`` 56,494 against 50,811 (the scan enable's pins, now
  timed in capture) and ``excepted_endpoints`` 15,389 against 15,381.
  The record is rewritten only from checks that pass: ``make record``
  (the recorded checks of both variants with ``--record``) ran on this
  database after the crossings runs: variant func's recorded checks passed
  (15 passed; ``ir`` 42 minutes) and its rows of ``runs/signoff.csv`` were
  rewritten; variant shift's run was stopped at the session's end, after
  ``power`` had passed and before ``ir`` ended, so its rows were not.
- After the variants, on the same database and sign-off's extraction:
  ``make measure`` 17 passed, 0 failed; ``make dac-timing`` 65 passed, 0
  failed (setup margin 0.261 ns slow, hold margin 0.272 ns fast); ``make
  port-timing`` 84 passed, 0 failed.
- Not run on this database: ``make fill-timing``, the power and IR runs
  of capture, BIST and the typical corner, and ``make handoff``.

The routed die of this run, with the spare and tie cells in yellow, drawn
by ``make spares``: ``runs/constraints-capture-items-routed.png``.

Third run: setup with the fill
------------------------------

What changed (commit 4cceff3): a flow stage ``fill_setup``
(``flow/scripts/fill_setup.tcl``) between the ECO and the final stage. On
the database of commit e8fbe1f's flow ``make fill-timing`` read
-0.211 ns at ``spi_miso`` (func, slow corner), as on the first run's: the
``sg13g2_nand2_2`` after the SPI output register drove 0.218 pF, about
1.4 mm of wire, to the ``sg13g2_inv_8`` by the pad, at a slew of 1.06 ns.
The flow's extraction, scaled by the fill's average share, read the same
path at +0.153 ns. ``repair_timing -setup`` with a margin of 0.5 ns gave up
on that net in one try (RSZ-0075) and crashed in its rebuffering in the
next (signal 11 in ``getPinGridPositions``), so the stage moves the pad's
driver next to the NAND instead: the driver of every output whose slack in
func is under 0.5 ns on that extraction, and whose gate ahead lies over
100 um away. Only ``spi_miso`` qualified. Hold repair in func, shift and
capture (margin 0.05 ns) changed nothing; one cell moved and two nets were
routed again, with no routing or antenna violation left. On the stage's
own extraction of the result ``spi_miso`` read +0.347 ns.

The flow ran the new stage and the final stage in the project's build
folder (all earlier stage inputs as at commit e8fbe1f), at eight threads.
Sign-off then ran in that folder, not in a clean checkout and not with
``--release``.

============================== ============================================================
check                          result on the final database of commit 4cceff3's flow
============================== ============================================================
sign-off, variant func         SIGNOFF PASS barberry_exc-func: 30 passed; not applicable:
                               frozen, rebuilt, levels, faults (77 minutes at 7 jobs)
sign-off, variant shift        SIGNOFF PASS barberry_exc-shift: 29 passed; not
                               applicable: frozen, rebuilt, levels, faults, record (81
                               minutes at 14 jobs, after func, alone); run with
                               ``--record``, which wrote its rows of ``runs/signoff.csv``
                               in place of comparing them
slack (both variants)          pass: setup +0.301 ns worst (``dac_data[15]``, func and
                               BIST, slow), hold +0.029 ns worst (capture, fast), +0.101
                               ns outside capture; capture setup +0.619 ns, shift +0.780
                               ns (slow)
clocks                         pass, port skew in capture included; clock-pin slew
                               90.4 ps (typical)
power and IR (in the variants) func 86.4 mW, 0.55% on VDD; shift 38.1 mW, 0.22%
crossings                      23 of 23 in both variants
drc, lvs, antenna, routing     pass in both variants (DRC 3 of 3, LVS 26 of 26)
record (func)                  26 of 26 against the rows that ``make record`` wrote on
                               the second run's database
cell area, wire length         974,427 um2, 3,362,834 um
``make fill-timing``           8 passed, 0 failed: setup +0.001 ns worst (``dac_data[15]``,
                               func, slow), ``spi_miso`` +0.274 ns (-0.211 ns on the
                               second run's database), hold +0.095 ns worst; fill adds
                               11.5% to the wire capacitance
``make port-timing``           84 passed, 0 failed: ``spi_miso`` setup +0.393 ns (slow,
                               +0.205 ns in the first run), ``spi_cs_n`` hold +0.226 ns
                               (fast); scan enable in capture +0.472 ns setup (slow),
                               +0.135 ns hold (fast)
``make dac-timing``            65 passed, 0 failed: setup margin 0.261 ns (slow), hold
                               margin 0.272 ns (fast)
``make measure``               17 passed, 0 failed: utilization 54.2%, insertion delay
                               2.908 ns (slow), hold buffers 0.77%, chains 701 to 713
                               (1.71%), groups 1.64%, TopMetal2 spacing 5.00 um
``make scan-sim``              8 passed, 0 failed
``make xcheck-netlist``        6 passed, 0 failed
``make bist-sim``              2 passed, 0 failed
``make spares``, ``pinout``    0 failed, no spare moved or resized since placement;
                               pinout equal to ``doc/pinout.rst`` but for its source line
``make handoff``               15 of 15 views written, 0 failures
============================== ============================================================

Also this session, on the database of commit e8fbe1f's flow and after the
``gated_by`` entry: variant func ended in SIGNOFF PASS (30 passed, record
26 of 26). Variant shift, started 17 minutes after it and side by side at
seven jobs each, was stopped by the out-of-memory killer in its power
check (its main process at 16.8 GB), while two sessions of the new stage
ran beside both. Variant shift was started again on the third run's
database 12 minutes after func, side by side, and was stopped by the
out-of-memory killer in the same way while func ran its DRC; it then ran
alone after func, as ``make signoff`` runs it.

``spi_cs_n``'s worst hold (fast corner), to the register
``u_spi_regs/shift_out[31]`` that launches ``spi_miso``, moved from
+0.263 ns on the second run's database to +0.226 ns; the inverter moved
next to that register's NAND gate and two nets were routed again there.
The cause of the change was not traced.

In the ``fill_setup`` stage's capture step the worst hold slack that the
session reported was +0.029 ns before ``repair_timing -hold`` and
+0.059 ns after it, though the repair changed no cell; the cause was not
traced. Sign-off reads +0.029 ns (capture, fast corner). The bench's
twelve runs took 73 s in variant func and 66 s in variant shift.

The routed die of this run, with the spare and tie cells in yellow, drawn
by ``make spares``: ``runs/constraints-fill-setup-routed.png``.

Power and IR runs on the same database (``signoff run --only power,ir``,
two at a time, after both variants), VDD being the worse rail in each.
``bash .ci/run`` from a clean clone of commit d1e8bb7 with an empty HOME
ended with exit 0 and ``20 passed, 0 failed`` after about 20 minutes,
beside the typical-corner runs.

============================== ============================================================
run                            result
============================== ============================================================
capture, slow                  105.1 mW, 0.74% IR drop: pass (2 of 2)
BIST, slow                     82.0 mW, 0.73%: pass (2 of 2)
shift, typical                 46.1 mW, 0.22%: pass (2 of 2)
func, typical                  107.0 mW, 0.56%: pass (2 of 2)
============================== ============================================================

The runs compared
-----------------

The figures of each run of these constraints beside those of release 2.0's
base, each from that run's sign-off in the project's build folder and the
project checks on its database (none in a clean checkout or with
``--release``). The first run's routed die, with the spare and tie cells in
yellow, drawn by ``make spares``: ``runs/constraints-falling-edge-routed.png``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 base (commit b1f506f, in-place run)
     - first run (commit b29d312, in-place)
     - second run (commit e8fbe1f, in-place)
     - third run (commit 4cceff3, in-place)
   * - constraints
     - SPI and TAP inputs from the rising edge, 50% clocks, scan enable held in every mode
     - inputs from the falling edge, 40 ns high and 50 ns low, scan enable timed in capture
     - the same
     - the same
   * - sign-off verdicts
     - SIGNOFF PASS func and shift (``--record``)
     - **SIGNOFF FAIL** func (crossings, slack, clocks in capture); shift not ended, the same three failed
     - **SIGNOFF FAIL** func and shift, each 28 passed (crossings, mended after the run and passed alone; record); with the ``gated_by`` entry func then passed in full (30 passed), and shift's rerun was stopped by the out-of-memory killer
     - SIGNOFF PASS func (30 passed) and shift (29 passed, ``--record``)
   * - setup (worst)
     - +0.305 ns (DAC window)
     - +0.258 ns (``spi_miso``, func, slow)
     - +0.279 ns (func and BIST, slow)
     - +0.301 ns (DAC window, func and BIST, slow)
   * - hold (worst)
     - +0.091 ns
     - **-0.096 ns in capture (fast)**; +0.089 ns in the other modes
     - +0.029 ns in capture (fast); +0.101 ns in the other modes
     - +0.029 ns in capture (fast); +0.101 ns in the other modes
   * - DAC margins (slow setup, fast hold)
     - 0.265 ns, 0.266 ns
     - 0.261 ns, 0.272 ns
     - 0.261 ns, 0.272 ns
     - 0.261 ns, 0.272 ns
   * - cell area, wire length
     - 973,402 um2, 3,358,894 um
     - 973,901 um2, 3,361,730 um
     - 974,427 um2, 3,363,086 um
     - 974,427 um2, 3,362,834 um
   * - clock-pin slew (typical)
     - 94.2 ps
     - 92.6 ps
     - 90.4 ps
     - 90.4 ps
   * - func power and IR, slow
     - 86.4 mW, 0.55%
     - 86.4 mW, 0.55%
     - 86.4 mW, 0.55%
     - 86.4 mW, 0.55%
   * - utilization, hold-buffer area
     - 54.2%, 0.71%
     - 54.2%, 0.74%
     - 54.2%, 0.77%
     - 54.2%, 0.77%
   * - core clock insertion delay (slow)
     - 2.910 ns
     - 2.910 ns
     - 2.908 ns
     - 2.908 ns
   * - scan chains, groups
     - 701 to 713 (1.71%), 1.64%
     - 701 to 713 (1.71%), 1.64%
     - 701 to 713 (1.71%), 1.64%
     - 701 to 713 (1.71%), 1.64%
   * - capture power and IR, slow
     - 105.1 mW, 0.74%
     - 105.1 mW, 0.74%
     - not run
     - 105.1 mW, 0.74%
   * - ``make fill-timing``
     - 7 of 8: ``spi_miso`` -0.210 ns
     - 7 of 8: ``spi_miso`` -0.209 ns
     - not run
     - 8 of 8: ``spi_miso`` +0.274 ns, worst +0.001 ns (``dac_data[15]``, func, slow)
