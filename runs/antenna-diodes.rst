Antenna diodes at the SRAMs and pads
====================================

The spare-cell base built again from synthesis with an antenna diode beside
every pin where a net crosses the edge of an SRAM or a pad, and its antenna
ratios measured on the GDS with the gates and metal inside those blocks. The
RTL, the constraints and the bench are unchanged.

What changed and why
--------------------

- The abstracts of the SRAMs and pads hide gates and metal that the flow's
  ``check_antennas`` and sign-off's ``antenna`` check do not count: the pad
  views carry no antenna values, and an SRAM's own wire behind an input
  takes up to 41% of the limit of 200. A net into or out of such a block can
  therefore break the cumulative metal ratio in the GDS while both checks
  pass.
- ``flow/scripts/macro_diodes.tcl`` (commit fe404e0) puts an
  ``sg13g2_antennanp`` beside every signal input of an SRAM or pad and
  beside every gate that an SRAM or pad output drives, at the start of the
  global-route stage. The stages that put buffers in front of such pins
  afterwards (the global-route repairs, the ECO's and ``fill_setup``'s
  incremental routes) give each pin on a new net a diode before they route.
  ``flow/scripts/final.tcl`` reports every such pin without a diode within
  40 um of the nearest row spot (``build/flow/reports/final_macro_diodes.rpt``).
- ``make antenna-gds`` (``scripts/antenna_gds``, commit d095403) runs the
  kit's antenna deck on ``build/flow/final.gds``, edited at run time so
  that a layer's metal counts unless a diffusion joins the gate through that
  layer or one below, and so that a diode never raises the limit; it lists
  every marker with the ratio summed up to its layer. ``make
  checks-selftest`` shows it failing on one gate with a 120 um Metal2 wire
  (ratio 242.4) and passing once a diode joins that wire on Metal1. It is
  one of ``make signoff``'s project checks.

The run
-------

The flow ran from an empty build folder in the project's build folder, at
eight threads, with the stage inputs of commit fe404e0, from synthesis to
the GDS. Sign-off then ran there: variant func at 7 jobs; variant shift at
7 jobs beside it, which the out-of-memory killer stopped after 27 minutes
(the sign-off process held 18 GB), and then again at 14 jobs, alone. None
of it ran in a clean checkout or with ``--release``.

============================== ============================================================
check                          result on the final database of commit fe404e0's flow
============================== ============================================================
diodes                         2,312 placed ahead of global routing, 51 after its
                               repairs, 87 in the ECO's incremental routes; 2,704 pins,
                               none without a diode within 40 um (farthest 39.8 um);
                               ``repair_antennas`` added 83 more after global routing
routing, ``check_antennas``    detailed route 0 violations; 0 antenna nets in the flow
``make antenna-gds``           **42 markers, FAIL**: 10 gates on 3 nets over the limit
                               of 200 by 0.1 to 0.8 (below); 1,714 s at 4 threads
sign-off, variant func         **SIGNOFF FAIL barberry_exc-func: 29 passed; failed:
                               record**; not applicable: frozen, rebuilt, levels,
                               faults (about 75 minutes at 7 jobs)
sign-off, variant shift        **SIGNOFF FAIL barberry_exc-shift: 29 passed; failed:
                               record**; not applicable: frozen, rebuilt, levels, faults
                               (about 80 minutes at 14 jobs, alone); ``setup_slack_ns``
                               0.035 against 0.301 recorded, ``excepted_endpoints``
                               15,417 against 15,389; shift 38.2 mW, 0.23% IR drop
slack (variant func)           pass: setup +0.035 ns worst (capture, slow:
                               ``strm_chan[1]`` to ``u_strm_if/entry[47]``), func and
                               BIST +0.302 ns (``dac_data[15]``), shift +0.753 ns;
                               hold +0.053 ns worst (capture, fast), func +0.056 ns,
                               shift +0.103 ns
record (func)                  24 of 26: ``setup_slack_ns`` 0.035 against 0.279 recorded
                               (within 0.231), ``excepted_endpoints`` 15,417 against
                               15,389 (exact)
clocks                         pass; clock-pin slew 71.1 ps (typical); core insertion
                               2.935 ns (slow, ``make measure``)
power and IR (func)            86.4 mW, 0.55% on VDD
drc, lvs, antenna, routing     pass (DRC 3 of 3, LVS 26 of 26, routing 6 of 6)
cell area, wire length         989,130 um2, 3,396,970 um
``make measure``               17 passed, 0 failed (utilization 54.3%, hold buffers
                               0.75%, chains 1.71%, groups 1.64%)
``make scan-sim``              8 passed, 0 failed
``make xcheck-netlist``        6 passed, 0 failed
``make bist-sim``              2 passed, 0 failed
``make dac-timing``            65 passed, 0 failed: setup margin 0.257 ns slow, hold
                               margin 0.264 ns fast (ratio 0.97)
``make port-timing``           84 passed, 0 failed: ``spi_miso`` setup +0.257 ns (slow),
                               ``spi_cs_n`` hold +0.259 ns (fast); scan enable in capture
                               +0.297 ns setup (slow), +0.256 ns hold (fast), all 5,673
                               chain flops reached
============================== ============================================================

Not run on this database: ``make fill-timing``, the power and IR runs of
capture, BIST and the typical corner, ``make spares``, ``make pinout`` and
``make handoff``.

The antenna markers
-------------------

Each gate is named by the cell whose outline holds it (``make
antenna-gds`` lists the markers by place; the cells were looked up in
``build/flow/final.odb``). The ratios are the per-layer ratios summed up to
the marker's layer, each layer counting only where no diffusion joins the
gate through it or a layer below:

- ``u_core/u_hb_interp/_4047_`` (``sg13g2_mux2_1``), two gates of one
  input: 200.8 from Metal3 up (Metal2 193.0). Its inputs are driven by two
  scan flops and a fanout buffer.
- ``wire9891`` (``sg13g2_buf_8``, input net
  ``u_core/u_ifft/u_fft_mem1/net7248``), six gates: 200.1 from Metal4 up
  (Metal3 199.0).
- ``u_core/u_ifft/u_engine/fanout4006`` (``sg13g2_buf_1``, input net
  ``u_core/u_ifft/u_engine/net4006``), two gates: 200.6 from Metal4 up.

None of the three nets reaches an SRAM or pad, and none carries a diode:
each runs from one standard cell to others (the buffers' inputs are driven
by an ``sg13g2_buf_8`` and an ``sg13g2_buf_1``). They pass the flow's
``check_antennas`` and sign-off's ``antenna`` check; the strict count puts
them just over the limit. They are misses and are not repaired in this run.

What got worse
--------------

Capture setup fell from +0.619 ns (commit 4cceff3's flow) to +0.035 ns. The
worst path runs from ``strm_chan[1]`` through eight ``sg13g2_dlygate4sd3_1``
hold cells of ``u_strm_if`` (about 5.6 ns of the 8.4 ns path). The ECO's
hold step in mode capture read -0.292 ns at the fast corner on its
extraction before its repair, and the repair added those cells. Why the
stream inputs' hold was that far short on this layout, where the earlier
one needed no such repair, was not traced. The slack still passes, but the
record check fails on it, since the recorded figures are those of the
earlier layout.

The routed die of this run: ``runs/antenna-diodes-routed.png`` (macros,
pads and placement density).
