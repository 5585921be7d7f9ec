Third pass: capacitance on routed wires
=======================================

The whole run of commit f2bd518 failed only ``electrical``, on two drivers
over the 300 fF limit at the slow corner, with ``routing`` open on the locked
top-layer limit. This pass changed the ECO stage alone. The flow ran from the
routed database of that run (synthesis to detailed routing unchanged, their
stamps equal), and ``make signoff SIGNOFF_FLAGS=--record`` ran in a clean
checkout of each commit.

Cause
-----

``u_core/ld_done`` runs from the frame builder at (1535, 1608) to the IFFT
at about (1630, 845), across the SRAM row between them. Its routed length is
1,626 um, about twice its Steiner tree. The ECO's ``repair_design`` places
buffers by the Steiner tree and the platform's wire capacitance (0.173 fF/um,
close to the 0.165 fF/um that the extraction gives this net), so it counted
the net over its limit and left it. The ECO also read the nominal extraction
at both corners, while sign-off scales capacitance by 1.12 at the slow corner
and 0.88 at the fast one (a note of its ``corners`` check)::

    *D_NET u_core/ld_done 0.265623          (nominal, pF)
    *C_UNIT 1.12 PF                         (sign-off, slow corner)
    capacitance/func/slow_1p08V_125C: 2 pins over; worst
      u_core/u_frame_bld/ld_done$_DFF_PN0_/Q 316.7 fF (at most 300),
      fanout9408/X 314.2 fF (at most 300)

Fix
---

- The ECO writes a copy of its extraction for each corner with sign-off's
  capacitance scale, and every repair reads those.
- Before its last repair the route step gives every driver whose extracted
  load exceeds 85% of its Liberty limit the smallest stronger size of its own
  family (``sg13g2_sdfrbpq_1`` to ``_2``, ``sg13g2_buf_1`` to ``_2``), and
  only the resized cells move.
- Commit 9daac09 stopped there. Its run passed ``electrical`` on every pin
  but one, ``fanout9413/X`` at 318.4 fF, a buffer that the ECO's own repair
  had placed on placement estimates and whose new net the router took round
  the SRAM row as well.
- Commit 65b5f84 adds two steps to the ECO: ``recheck`` extracts the
  rerouted database, and ``mend`` resizes every driver over 90% of its limit
  and reroutes only the changed nets.

=============================================== ============ ============ ============
figure                                          f2bd518      9daac09      65b5f84
=============================================== ============ ============ ============
drivers resized in the route step               none         19           19
drivers resized in ``mend`` (nets rerouted)     none         none         2 (4)
hold buffers in the ECO (edit, func, shift,     11, 3, 34, 3 50, 1, 34, 3 50, 1, 34, 3
capture)
``electrical``                                  2 pins over  1 pin over   pass
setup, worst (ns)                               +0.296       +0.042       +0.042
hold, worst (ns)                                +0.068       +0.073       +0.073
=============================================== ============ ============ ============

Whole run of commit 65b5f84
---------------------------

``make signoff`` ended in SIGNOFF OPEN: 28 checks pass, and ``routing`` is
open only on its ``top_layer`` item, the locked limit that counts the 46
signal-pad port pins on TopMetal2 (listed in ``signoff/pending``)::

    PASS  electrical   37 of 37 items passed
    PASS  slack        78 of 78 items passed
    PASS  drc          ran 591 KLayout rules, density
    PASS  lvs          compared 281132 instances, 65624 nets and 50 ports
    PASS  ir           drop/VDD 0.56208 % (at most 1.6)
    OPEN  routing      5 of 6 items passed
    SIGNOFF OPEN barberry_exc-func (not signed off): 28 passed; open: routing

The worst setup path is now inside the IFFT engine
(``u_ifft/u_engine/mode_b`` to ``gather_re[0][61]``, +0.042 ns at the slow
corner, in func, capture and BIST alike), against +0.296 ns before. It runs
through a chain of ``sg13g2_buf_1`` fanout buffers with slews up to 1.25 ns::

    u_core/u_ifft/u_engine/fanout4535/X (sg13g2_buf_1)   185 fF   0.987 ns
    u_core/u_ifft/u_engine/_4407_/Y (sg13g2_a21oi_1)      96 fF   1.168 ns
    gather_re[0][61]/D   arrival 13.118 ns, required 13.160 ns   slack +0.042

Only the ECO differs between the two runs: its repairs now read sign-off's
corner capacitance, and its first hold round, on 0.88 times the nominal
capacitance at the fast corner, inserted 50 buffers where it had inserted
11. Which change took the margin from this path was not traced. Hold is
+0.073 ns worst (func, capture and BIST at the fast corner). The setup margin
is thin, and the IFFT engine's paths are the first to check after any later
change.

The project's checks on the same database all passed: ``measure`` 16 of 16
(utilization 54.0%, insertion 2.933 ns at the slow corner, chains 699 to
713, groups within 1.93%, hold buffers 0.76% of cell area, TopMetal2 spacing
5.00 um), ``scan-sim`` 8 of 8, ``xcheck-netlist`` 6 of 6, ``bist-sim``
2 of 2 (pass, and FAIL on the forced macro), and ``dac-timing`` 64 of 64
(slow 0.824 to 2.917 ns, fast 0.160 to 1.245 ns after ``dac_clk``, hold
margin 0.120 ns at the fast corner). Capture and BIST, from ``--only
power,ir`` runs on the same database, drew 104.2 and 105.4 mW with 0.71% and
0.76% of IR drop on VDD, against func's 106.2 mW and 0.56%; shift drew
45.8 mW with 0.22%.

The ECO took 33 minutes at eight threads on a loaded machine, of which
``recheck`` and ``mend`` took 11, and ``make signoff`` 110 minutes, ending with exit 0.
