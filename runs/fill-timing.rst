Fill: density margins and timing with its capacitance
=====================================================

The fill is added to the GDS alone (``flow/scripts/fill.py`` in the final
stage), so the parasitics that sign-off extracts from the routed database do
not hold it. This record widens the thin density margins of the fill and
times the design with the fill's capacitance. Both were run on the database
and GDS of the whole run of commit 65b5f84 (``make signoff``), with the fill
script of this change applied to that run's sealed GDS. The flow and
sign-off were not run again.

Density
-------

The kit's density deck counts Activ and GatPoly over the whole chip
(prBoundary, 3,250 um square) against 35% and 15%, Metal1 to Metal5 over the
chip and in 800 um windows at a 400 um step, and TopMetal1 and TopMetal2
over the chip alone (25% to 70%). ``scripts/fill_timing/density.py`` computes
the same figures from a GDS in about three minutes, against 23 minutes for
the deck. On the GDS of commit 65b5f84 it gives the deck's global figures to
the last digit.

The fill area for Activ and GatPoly is what the rows, the macros and the pad
ring leave, 1.26 mm2 of 10.56, so the pattern alone moves the totals little.
Two changes were made:

- The unit is an Activ square of 5 x 5 um and a GatPoly bar of 5 x 1.4 um on
  a 6 x 7.6 um pitch (55% Activ, 15% GatPoly), in place of 4 x 4 and
  4 x 0.8 um on 5 x 6 um (53% and 11%).
- TopMetal1 gets the same bars and squares as TopMetal2 (5 x 10 um, 3.2 um
  apart and from metal, 5 um from TRANS). It keeps 1 um clear of Metal5,
  because over a signal wire it adds capacitance (see below).

A third change, Activ fill up to 2 um of the pad outlines instead of 12 um
with the pads' own front-end shapes as obstacles, reached 38.77% Activ but
was left out: the kit's DRC deck had not been run on it, and the 12 um
keep-out is the one that passed sign-off's DRC in the whole run of commit
65b5f84. The fill step took 137 s on that run's sealed GDS.

========== ============ ======== ======= ================= =================
layer      limit (%)    before   after   800 um window,    800 um window,
                                         before (%)        after (%)
========== ============ ======== ======= ================= =================
Activ      35 to 55     37.05    37.13   31.03 to 43.81    31.12 to 44.04
GatPoly    15 or more   16.23    16.68   -                 -
Metal1     35 to 60     39.87    39.87   34.35 to 46.72    unchanged
Metal2     35 to 60     38.00    38.00   31.25 to 50.66    unchanged
Metal3     35 to 60     47.69    47.69   30.02 to 62.83    unchanged
Metal4     35 to 60     51.23    51.23   38.34 to 62.86    unchanged
Metal5     35 to 60     45.53    45.53   27.19 to 61.42    unchanged
TopMetal1  25 to 70     26.70    37.02   -                 -
TopMetal2  25 to 70     37.55    37.55   -                 -
========== ============ ======== ======= ================= =================

The windows of Activ and Metal1 to Metal5 are held to 25% to 65% and 25% to
75%.

Timing with the fill
--------------------

``make fill-timing`` (``scripts/fill_timing/run.sh``) writes the fill of
``GDS`` into a copy of ``DATABASE`` as one grounded special net and extracts
it as sign-off does: the kit's OpenRCX rules, sign-off's cut resistances and
names without escaped slashes. Grounded fill gives every wire at least the
capacitance of floating fill, so the result is an upper bound. Each corner's
SPEF then gets the divider and capacitance scale of its sign-off SPEF in
``SPEF_DIR`` (1.12 slow, 0.88 fast). Functional and shift modes are timed at
both corners in OpenSTA with sign-off's libraries, the mode's SDC (derates
of 0.95 and 1.05, uncertainties), propagated clocks, on-chip variation and
recovery, removal and gating checks. The check fails on a negative worst
setup or hold slack, a missing input, a GDS without fill, a net count that
differs from the sign-off SPEF, or SPEF names that the database lacks. On
an empty SPEF folder it stops with ``fill-timing: no slow SPEF in``, and on
the sealed GDS before fill with ``fill-shapes: no fill in``.

The method was checked twice. Extracted without fill, the copy of the
database gives the sign-off SPEF of commit 65b5f84 line for line. With that
SPEF, the timing script gives sign-off's eight worst slacks to 0.1 ps.

A first estimate from the extraction rules' pattern tables, charging each
wire edge that faces fill and each wire under or over fill, gave 7.2% more
wire capacitance over all and 10.3% on the worst layer (Metal4). The
extraction with the fill gives 11.3%, more than the estimate, so the check
extracts.

The fill of commit 65b5f84 raises the total wire capacitance by 11.32%, and
the fill of this change by 11.40% (timed with the Activ keep-out of 2 um,
which the extraction leaves out, as it does all Activ and GatPoly fill). The first TopMetal1 fill, without the
clearance to Metal5, raised it by 12.11% and took another 0.07 ns from the
worst setup path. ::

    fill_wire_cap_rise_pct       11.40     -     INFO
    fill_setup_ns_func_slow      -0.6703   0     FAIL u_core/u_ifft/u_engine/gather_re[0][61]$_DFFE_PP_/D
    fill_hold_ns_func_slow       0.2022    0     PASS u_core/u_ifft/ld_data_q[17]$_DFFE_PP_/D
    fill_setup_ns_func_fast      2.4033    0     PASS dac_data[5]
    fill_hold_ns_func_fast       0.0694    0     PASS u_core/u_ifft/ld_data_q[17]$_DFFE_PP_/D
    fill_setup_ns_shift_slow     0.9522    0     PASS jtag_tdo
    fill_hold_ns_shift_slow      0.3431    0     PASS u_core/u_jtag_tap/state[5]$_DFF_PN0_/D
    fill_setup_ns_shift_fast     3.6038    0     PASS u_core/u_spi_regs/shift_out[14]$_DFF_NN0_/D
    fill_hold_ns_shift_fast      0.0837    0     PASS u_core/u_mlc_enc/u_enc_mem1/bist_dout[54]$_DFF_P_/SCD
    7 passed, 1 failed

=================== ================ =================== ===================
worst slack (ns)    sign-off,        fill of             fill of
                    no fill          commit 65b5f84      this change
=================== ================ =================== ===================
func, slow, setup   +0.042           -0.664              -0.670
func, slow, hold    +0.222           +0.203              +0.202
func, fast, setup   +2.500           +2.404              +2.403
func, fast, hold    +0.073           +0.070              +0.069
shift, slow, setup  +1.227           +0.954              +0.952
shift, slow, hold   +0.342           +0.343              +0.343
shift, fast, setup  +3.637           +3.604              +3.604
shift, fast, hold   +0.097           +0.084              +0.084
=================== ================ =================== ===================

Hold holds at both corners in both modes with the fill, and so does setup
in shift mode and at the fast corner. Setup in func at the slow corner
fails by 0.67 ns. The path is the one that sign-off passes with 0.042 ns,
``u_ifft/u_engine/mode_b`` to ``gather_re[0][61]``, a chain of
``sg13g2_buf_1`` fanout buffers with slews above 1.2 ns, whose delay follows
its wire load. With the sign-off SPEF raised evenly by 10.3% the same path
lost 0.69 ns, so it tolerates well under 1% more wire capacitance. The fill
is the reason the check fails, not the fill of this change, which adds
0.08% to the old fill's 11.32%.

Not run or not checked
----------------------

- The floating fill was not extracted as floating. The figures above are
  its upper bound, and the true loss on the failing path is smaller by an
  unknown amount.
- Activ and GatPoly fill were left out of the extraction. They lie outside
  the rows, where little Metal1 runs.
- Capture and BIST modes and the typical corner were not timed with the fill.
- The kit's drc and density decks were not run on the new GDS through
  sign-off here; the whole run of the next commit runs them. The filler
  rules that the changed fill can meet (widths, spaces, distances to drawn
  layers and TRANS, for Activ, GatPoly and TopMetal1) were checked with a
  short KLayout script, with no marker.
