Capture hold on the extraction, delay at the stream pads, antenna margin
========================================================================

The layout with the antenna diodes at the SRAMs and pads (commit fe404e0's
flow, ``runs/antenna-diodes.rst``) did not sign off: the record check
failed in both variants on capture setup and on the reach of the timing
exceptions, and ``make antenna-gds`` found three nets just over the limit.
This run record traces the three causes, names the flow changes that mend
them and gives the layout that the changed flow built. The RTL, the
constraints, the bench and the stages up to detailed routing are unchanged.

Capture setup: why the stream inputs' hold was short
----------------------------------------------------

The figures below were read in OpenROAD sessions opened by hand on the
databases of commit fe404e0's flow in the build folder (``report_checks``
in mode capture, both corners loaded, the ECO's own scaled extractions);
those sessions' scripts are not part of the project.

- In test mode the stream interface's registers take the core clock
  through a group clock gate and the stream clock mux, 1.10 ns after the
  pad at the fast corner, while the tester may change a stream input at
  the core edge itself (minimum input delay 0). On the routed database
  ahead of the ECO (``route.odb``), ``strm_data[2]`` to
  ``u_strm_if/entry[46]`` was -0.740 ns short of hold there. The ECO must
  mend such paths, and its capture step did so with
  ``repair_timing -hold``.
- That step ran ``estimate_parasitics -placement`` for the nets of the
  scan enable's branch before its repairs. Once that has run in a session,
  ``repair_timing`` puts a placement estimate in place of the extraction on
  each net that it examines. Before the repair the path read -0.562 ns,
  with the pad's net at 0.118 pF (extracted) and the delay cell
  ``hold9812``'s output at 0.003 pF (a new net, without wire). After the
  repair the same path, with the same cells, read +0.103 ns: the pad's net
  at 0.250 pF and ``hold9812``'s net at 0.121 pF, both placement
  estimates. The repair stopped there, having added 5 cells for 99
  endpoints. The same happened in the edit step: reading the extraction
  again in the same session gave -0.002 ns where the repair had ended at
  +0.102 ns, and further repair rounds in that session changed nothing.
- The routed and mended database read -0.292 ns on that path
  (``hold9812``'s net 0.079 pF once routed). The ECO's last hold step in
  capture therefore added delay cells on the routed wires, at each
  endpoint's own pins and gates, eight of them on the path from
  ``strm_chan[1]`` to ``u_strm_if/entry[47]``: 5.6 ns of its 8.4 ns at the
  slow corner, which took capture setup to +0.035 ns at sign-off.

The cause lies in the flow, not in the layout: the repair that should have
mended these paths judged them on its own estimates. The layout without the
diodes (commit 4cceff3's flow) was not built again, so whether its capture
step read the same paths right by chance is not known.

The reach of the exceptions
---------------------------

``make reset-reach`` (``scripts/reset_reach``) lists every endpoint of a
path from ``rst_n``, ``strm_rst_n`` or ``jtag_trst_n``, which the reset
bound of the common constraints covers (``set_max_delay`` and
``set_false_path -hold -from`` those ports), on the database after the
clock tree, which has no antenna diode, and on the final database. On the
databases of commit fe404e0's flow:

============ ============== ================== ===============================
mode         after the tree final database     of them on antenna diodes
============ ============== ================== ===============================
func         105            108                3 (``macro_diode_*``)
shift        3,300          3,314              14 (11 ``ANTENNA_*``, 3 ``macro_diode_*``)
============ ============== ================== ===============================

In both modes the endpoints on other cells and on ports are the same pins
before and after. Sign-off's ``excepted_endpoints`` sums each exception's
endpoints over the modes at the slow corner; its audit of that run gives
the reset bound 108 endpoints in func and BIST and 3,314 in shift and
capture, each counted twice (the bound and its hold false path), so the
final database's figure holds 2 x (3 + 3 + 14 + 14) = 68 diode pins through
that exception alone. A diode's pin is a leaf load without a timing check,
which ``set_max_delay`` makes an endpoint; the exception gained no register
or port, and no path that was checked lost its check. Capture follows
shift's constraints and BIST func's, so the list covers all four modes.
The 15,389 endpoints on record come from the layout without the antenna
diodes at the blocks, whose database is not built any more. How many diode
pins they held was not measured: the rise of 28 is smaller than the 68
diode pin counts of this exception alone on the layout of commit fe404e0's
flow, but no list of that layout's endpoints shows it pin by pin.

The antenna markers
-------------------

``check_antennas -verbose`` on the final database of commit fe404e0's
flow read the three nets that the kit's stricter deck put at 200.1 to
200.8 at 199.88 (``u_core/u_ifft/u_engine/net4006``, Metal4), 199.65
(``u_core/u_ifft/u_fft_mem1/net7248``, Metal4) and 198.36
(``u_core/ul_re[15]`` at ``u_hb_interp/_4047_``, Metal3): the flow counts
the gate areas of the cells' LEF, the deck those drawn in the GDS. Twenty
gate pins on 19 nets lay within 10% of the limit. ``repair_antennas`` on a
routed database found nothing to repair at margins of 10, 30 and 50%, since
it repairs only what ``check_antennas`` reads over the limit.

What changed
------------

- ``flow/scripts/eco.tcl`` (commit cd5e2f6): hold is repaired only in
  sessions that read the extraction alone. The electrical repair and the
  capture step's scan enable branch keep their placement estimates, and
  their hold repairs move to steps of their own (``edit_hold``,
  ``capture_hold``). Each hold repair reads the extraction again after a
  round and goes on while hold is short on it.
- ``capture_hold`` first gives each stream data input (``strm_data``,
  ``strm_chan``, ``strm_sof``) a chain of ``sg13g2_dlygate4sd3_1`` cells
  right after its pad, in front of its loads, one cell at a time while its
  worst hold path is short of 0.1 ns and its worst setup path keeps 0.5 ns
  after another 0.9 ns; ``repair_timing`` then mends what the chains leave.
- After every detailed route of the ECO and ``fill_setup`` stages, a gate
  that ``check_antennas`` reads within 10% of a cumulative limit gets a
  diode beside it and its net is routed again
  (``flow/scripts/antenna_margin.tcl``, commit cfc73cd);
  ``flow/scripts/final.tcl`` lists every gate still within 10%
  (``build/flow/reports/final_antenna_margin.rpt``).
- ``flow/scripts/fill_setup.tcl`` (commits 9ae55e0 and 38dd2a9): the
  chains' setup is judged in ``capture_hold`` before their nets are routed,
  and the chain of ``strm_data[1]`` took the scan input of chain 1, which
  carries delay cells of its own for shift, to -0.126 ns of capture setup
  with the fill's share on the ECO database of commit cfc73cd's flow. The
  capture step of ``fill_setup`` moves a chain's load back ahead of the
  chain where its capture setup is under 0.3 ns and its hold less the
  chain's delay at the fast corner keeps 0.1 ns, and the route step routes
  nets whose pins changed.

The run
-------

The flow ran in the project's build folder at eight threads from the
database of the route stage of commit fe404e0's flow (the stages up to
detailed routing read the same inputs and were not run again), with the
ECO stage of commit cfc73cd and the ``fill_setup`` and final stages of
commit 38dd2a9, to the GDS. Figures of the flow's own logs
(``build/flow/eco.log``, ``fill_setup.log``, ``reports/``):

=============================== ==============================================================
step                            result
=============================== ==============================================================
``edit_hold`` (mode flow)       60 delay cells; hold +0.102 ns on the extraction after one round
``capture_hold``                31 chain cells on 9 of the 11 stream inputs (0 to 4 each),
                                then 12 delay cells; hold +0.101 ns on the extraction
``hold_capture`` (routed wires) +0.101 ns before any repair, so no cell added (the layout of
                                commit fe404e0's flow read -0.292 ns here and took 8)
antenna diodes in the ECO       23 by ``repair_antennas``, 22 at the 10% margin on 20 nets,
                                1 and 12 more by ``repair_antennas`` after later routes
``fill_setup`` capture step     the scan input of chain 1 moved ahead of ``strm_data[1]``'s
                                chain (capture setup -0.135 ns with the fill's share, hold
                                1.607 ns, chain 0.879 ns); ``u_strm_if/hold9752`` kept its
                                chain (setup -0.084 ns with the fill's share, hold 0.708 ns
                                against a chain of 1.121 ns)
``final_macro_diodes.rpt``      2,699 pins, none without a diode within 40 um (farthest 39.8 um)
``final_antenna_margin.rpt``    1 gate within 10% of a limit: ``u_hb_interp/_4047_/A1``, 194.55
                                on Metal2, a diode within reach already
utilization (``final.log``)     54%
=============================== ==============================================================

Project checks on this database, run beside sign-off's variant func (the
commands of ``make signoff`` and of the hand-off, started by hand in the
build folder):

=============================== ==============================================================
check                           result
=============================== ==============================================================
``make antenna-gds``            **0 markers, PASS** (the earlier layout: 42 markers on 3 nets)
``make measure``                17 passed, 0 failed: utilization 54.3%, core insertion
                                2.935 ns, hold buffers 0.76% of the cell area
``make scan-sim``               8 passed, 0 failed: all eight chains shift through the pad
                                chains of their scan inputs
``make xcheck-netlist``         6 passed, 0 failed
``make bist-sim``               2 passed, 0 failed
``make spares``                 0 failed
``make pinout``                 equal to ``doc/pinout.rst`` but for its source line
=============================== ==============================================================

Sign-off's variant func, run with ``--record`` at 14 jobs on this
database (so that ``record`` is not applicable in it):

    SIGNOFF PASS barberry_exc-func: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

- Setup, worst of each mode at the slow corner: func and BIST +0.302 ns
  (``dac_data[15]``, as on the earlier layout), shift +0.753 ns, capture
  +0.098 ns. The capture path runs from ``strm_data[3]``, the scan input
  of chain 3, through its pad's chain of four delay cells and the three
  delay cells that shift's hold put ahead of ``u_strm_if/u_wr_sync/meta[0]``'s
  scan input (``SCD``); ``u_strm_if/hold9752`` is the load that
  ``fill_setup`` kept on the chain. The earlier layout's worst capture path
  was +0.035 ns, on ``strm_chan[1]``'s eight delay cells.
- Hold, worst of each mode at the fast corner: func and BIST +0.055 ns,
  shift +0.103 ns, capture +0.103 ns.
- ``excepted_endpoints`` 15,417, the same figure as on the earlier layout;
  ``setup_slack_ns`` 0.098 ns, within 0.231 ns of the 0.279 ns on record.
- Power 86.4 mW and 0.55% IR drop (func, slow corner); DRC 0
  violations, LVS, antenna, electrical 37 of 37, clocks 53 of 53.

Project checks that read the func variant's extraction, run beside
variant shift:

=============================== ==============================================================
check                           result
=============================== ==============================================================
``make dac-timing``             65 passed, 0 failed
``make port-timing``            84 passed, 0 failed: ``spi_miso`` setup +0.257 ns (slow)
``make fill-timing``            **7 passed, 1 failed**: ``spi_miso`` -0.135 ns of setup in
                                mode func at the slow corner with the fill extracted as
                                metal (11.5% more wire capacitance); every other figure
                                passes, shift +0.386 ns, hold +0.067 ns worst
``make reset-reach``            func 105 before global routing, 108 on the final database,
                                3 on antenna diodes; shift 3,300 and 3,314, 14 on antenna
                                diodes; the other endpoints are the same pins
=============================== ==============================================================

The ``spi_miso`` miss: the SPI output register's ``sg13g2_nand2_2``
(``u_spi_regs/_0956_``) drives 0.224 pF of wire, at a slew of 1.09 ns, to
the ``sg13g2_inv_8`` ``_0957_``, which now drives the pad through an
``sg13g2_buf_16`` (``rebuffer9606``) that the ECO's setup repair in mode
func put there. ``fill_setup`` moves a pad's driver next to the gate ahead
of it where that gate lies over 100 um away; here the driver is the
buffer and its gate the inverter 3 um from it, so nothing moved, and its
scaled extraction read +0.199 ns, under its margin of 0.5 ns but with no
move to make. The long wire lies one cell further back. A move that walks
back through such buffers and inverters to the long wire mends it
(commit 8ac8009): in a trial of ``fill_setup`` on this ECO database, at
four threads in a scratch folder, it moved ``rebuffer9606`` and ``_0957_``
1,398 um to ``_0956_``, whose wire fell to 0.022 pF, and the stage's
recheck read ``spi_miso`` at +0.539 ns with the fill's average share after
routing (+0.199 ns on the judged layout). That layout has not been built
in the build folder or judged. On the layout without the diodes the same path read
+0.274 ns in ``make fill-timing``, where the repair had put no buffer
there.

Power and IR runs (``--only power,ir``, slow corner): capture 105.2 mW
with 0.74% IR drop, BIST 82.2 mW with 0.74%, each 2 of 2 passed.

Power and IR at the typical corner: func 107.0 mW with 0.56%, shift
46.2 mW with 0.22%. ``make handoff`` wrote 15 of 15 views with 0
failures.

Variant shift, run with ``--record`` at 14 jobs after func:

    SIGNOFF FAIL barberry_exc-shift (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Its 29 other checks pass, with the same slack figures as variant func
and shift 38.2 mW with 0.23% IR drop. ``record`` failed on
``signoff/pending`` as it stood when the run began: its two record rows
(``setup_slack_ns``, ``excepted_endpoints``) had nothing left failing
under them once ``--record`` took the new figures, and sign-off fails a
row under which nothing fails. The run wrote the new figures to
``runs/signoff.csv`` in the build folder; they are not committed, since
``make fill-timing`` fails on this layout, so the file keeps the figures
of the layout without the antenna diodes and the ``excepted_endpoints``
row stays pending. ``setup_slack_ns`` (0.098 ns) lies within 0.231 ns of
the 0.279 and 0.301 ns on record, so its row left the list. The run of
``make signoff``'s steps (variants func and then shift with ``--record``,
with the project checks, the power runs and the hand-off beside them) is
therefore still owed on this layout, and the misses of the earlier layout
stay listed until it has run.

The routed die: ``runs/capture-hold-antenna-margin-routed.png``.

Weaknesses found on the way
---------------------------

- The chains of ``capture_hold`` are judged for setup before their nets
  are routed, and a chain stands in front of every load of its pad, also
  where a load needs none of its delay. ``fill_setup`` moves such a load
  back only where its hold allows; ``u_strm_if/hold9752`` keeps a chain
  of 1.121 ns where it needs about 0.7 ns less. Putting each chain in front
  of the loads whose hold is short alone would change the ECO stage and
  was not run.
- ``repair_hold_extracted`` stops after four rounds with a note, not an
  error, where hold stays short; the later hold steps and sign-off judge
  what is left.
- Sign-off's ``excepted_endpoints`` counts antenna diode pins, so any
  change of the diodes on the reset nets moves it although no exception
  reaches a further register.
