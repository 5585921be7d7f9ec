Fourth pass: setup margin, DAC margins, fill and the release run
================================================================

The whole run of commit 65b5f84 closed every sign-off check but the locked
routing limit, with +0.042 ns of setup, a DAC bus that changed early at the
fast corner, the fill outside the extracted parasitics, and a main bench
below the mutant bars. This pass changed the RTL in two places, the clock
tree stage, the flow SDC, the fill and the bench, and ran the flow from
synthesis in a clean checkout.

Setup margin
------------

The worst path of both whole runs is the same, from
``u_ifft/u_engine/mode_b`` through the decode of the pass flags to the
gather selects. Reloaded with each run's sign-off SPEF at the slow corner,
the two differ on one net, ``net4534``, which ``fanout4535``
(``sg13g2_buf_1``) drives 833 um from the engine to the kernel. Its routed
length and layers are the same within 2% in both ECO outputs, but the ECO of
65b5f84 rerouted it among new neighbours, and its extracted capacitance rose
from 110 to 143 fF (nominal). The weak driver on an 833 um net turned that
into 0.23 ns more edge and 0.25 ns less slack::

    run of f2bd518   fanout4535/X   cap 0.149 pF   slew 0.938 ns   delay 0.836 ns   slack +0.314
    run of 65b5f84   fanout4535/X   cap 0.185 pF   slew 1.167 ns   delay 0.982 ns   slack +0.060
    (OpenSTA without derates, sign-off SPEF, slow corner)

Every endpoint under 1.17 ns of slack in the run of 65b5f84 was launched by
``mode_b``. The decoded flags ``radix2``, ``radix_last`` and ``last_pass``
of the IFFT engine are now registers loaded from the decode of the next mode
and pass (commit 2370fa3). ``mode_b`` and ``pass`` take their next values in
every cycle, so the registers equal the old decode in every cycle; the IFFT
unit test and the bench pass unchanged.

A second RTL change came from checking the interface chapter against the
RTL: a write to ``UNDERRUN`` left the registered full flags of the old count
for one cycle, so an underrun in the next cycle counted 0x0001_0001 after a
full low half, or nothing after saturation. The write now clears both flags
(commit d608d72, review row P9), and the ``spi_regs`` unit test pulses an
underrun in the cycle after the write in both cases (two failures before the
fix, 69 of 69 passing after it).

DAC margins
-----------

The clock tree stage puts an ``sg13g2_dlygate4sd2_1`` between each DAC
register and its pad driver, with a new ``sg13g2_buf_2`` as the pad driver
where the register drove its pad (commit b183f50). The delay sits in the
data path rather than in the registers' clock, because 16 of the 17 port
registers of ``core_clk`` are DAC registers and sign-off holds port
registers to their mean arrival. On the placed tree of commit 65b5f84 the
cells moved the change at the pins by 0.28 to 0.65 ns at the slow corner and
0.12 to 0.26 ns at the fast one, which against that run's routed margins
predicted about 0.26 ns of setup (slow) and 0.30 ns of hold (fast).
``make dac-timing`` now fails when the smaller of the two margins is under
half of the larger; the routed database of commit 65b5f84 fails it at 0.15.

Global route
------------

With the new netlist the global-route stage stopped in setup repair::

    25* | 0 | 3 | 0 | 0 | 0 | +0.0% | -0.126 | -0.2 | -1.1 | 18 | u_core/u_strm_if/entry\[52\]$_DFFE_PN0P_/SCE
    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (56, 309) usage=65533 limit=3400

The path runs from ``strm_valid``, the tester's scan enable, to the stream
registers. It exists only in test mode, where ``core_clk`` clocks those
registers through the stream clock mux, but the flow SDC disables that mux
and timed the path against ``strm_clk`` under the crossing's one-period
bound without clock latency, 2.5 ns short of the real budget. The flow SDC
now makes it false (commit 450b034). The mode files, which hold the scan
enable by case analysis, are unchanged. The same artifact remains towards
``spi_sclk``: the global-route report ends at -0.188 ns on
``strm_valid`` to ``u_spi_regs/wr_data``, a path that no sign-off mode
times. It was left, because the run was already past that stage.

Capture strobe
--------------

The capture run, with its assertion that neither ``spi_miso`` nor
``dac_data[5:4]`` changes between the last capture edge and the tester's
strobe a core period later, is now a run of the main bench, so sign-off's
gate-level simulation runs it on the final netlist from four starts. To see
it fail once, the same check ran on the final netlist of this pass with the
strobe moved one period late (``+capture_strobe_late``, in a scratch copy
of the bench configuration)::

    FAIL  gatesim      1 of 2 items passed, 185 s
            fail final/test=capture,capture_strobe_late: fails from seed1, ones:
            BENCH FAIL capture: spi_miso or dac_data[5:4] changed 1 times between the capture
            edge at 34316.910 ns and the strobe at 34345.835 ns, last at 34334.271 ns (cycle 2967)

Two of the four starts fail. The synthesized netlist passes, since it has no
chains and ``spi_miso`` stays low in test mode.

Fill
----

``make fill-timing`` (``runs/fill-timing.rst``) extracts the routed
database with the GDS fill as grounded metal, an upper bound on the
floating fill's capacitance, and times func and shift at both corners. The
fill adds 11.6% of wire capacitance. On the final database of commit
34aa2c2, which sign-off passed with +0.461 ns of setup, it failed::

    fill_wire_cap_rise_pct       11.61     -     INFO
    fill_setup_ns_func_slow      -0.0700   0     FAIL u_core/u_ifft/u_engine/block_base[7]$_DFFE_PN0P_/D

The ECO now reads the slow corner's capacitance raised by that share
(1.12 x 1.116 of the nominal extraction) and repairs setup in func with a
0.1 ns margin before hold, leaving out the DAC window, which a two-corner
session misjudges (commit c2641e3). It found eight endpoints at -0.154 ns
and resized one cell::

    0* | 0 | 0 | 0 | 0 | 0 | +0.0% | -0.154 | -0.2 | -0.4 | 8 | u_core/u_ifft/u_engine/block_base\[7\]$_DFFE_PN0P_/D
    final | 0 | 1 | 0 | 0 | 0 | +0.0% | 0.171 | 0.0 | 0.0 | 0 | u_core/u_ifft/u_engine/block_base\[7\]$_DFFE_PN0P_/D

On the database of commit c2641e3 every mode and corner passes with the
fill, the worst being setup at ``dac_data[15]`` (+0.134 ns, func, slow).
The fill script also gained TopMetal1 fill (37.0% against 25%) and a larger
Activ and GatPoly unit (``runs/fill-timing.rst``).

Runs
----

The flow ran from synthesis in a checkout whose build folder started
empty. The checkout moved forward as the changes above landed, before the
stage that each one feeds, so every stage's stamp equals that of the last
commit: ``make`` in a checkout of commit c2641e3 found every stage's inputs
unchanged up to the ECO, which it reran. The first release run, on the
final database of commit 34aa2c2, passed every check in variant func
(SIGNOFF PASS, 56 minutes) but lost its shift variant to the machine's
memory (the out-of-memory killer stopped it at 17 GB while record runs
and a fill extraction ran beside it), and ``make fill-timing`` failed
there as above. The figures below come from the runs of commit 23f9a7e,
whose database is that of commit c2641e3.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` ran in the checkout of commit
23f9a7e, after ``make record`` had written ``runs/signoff.csv`` from the
same database (a release run compares with the record and cannot write it).
Variant func ended in SIGNOFF PASS with the release bars, in 62 minutes::

    PASS  gatesim      24 of 24 items passed, 2172 s
    PASS  mutants      2 of 2 items passed, 2601 s
    PASS  drc          3 of 3 items passed, 2811 s
    PASS  lvs          26 of 26 items passed, 3617 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS barberry_exc-func: 30 passed; not applicable: frozen, rebuilt, levels, faults

Variant shift, started beside it, was stopped again by the out-of-memory
killer (17.4 GB, while func held 16.9 GB and the typical-corner power run
of func ran), and so were the two typical-corner power runs. The shift
variant then ran again with the same command (at 14 cores instead of 7), on
the same database and checkout, started while func ran its last check
(LVS), and passed in 56 minutes::

    SIGNOFF PASS barberry_exc-shift: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make signoff`` itself ended with exit 1, after 79 minutes. The Makefile now runs the two variants one after the other
(commit c3b897c), which was not run as a whole.

============================================ ===================== =====================
figure                                       run of commit 65b5f84 run of commit 23f9a7e
============================================ ===================== =====================
setup, worst over modes and corners (ns)     +0.042                +0.474 (DAC pin)
setup between registers, worst (ns)          +0.042                +0.768
hold, worst (ns)                             +0.073                +0.060
setup with the fill, func slow (ns)          -0.664                +0.134
DAC setup margin slow / hold margin fast     0.820 / 0.120         0.434 / 0.292
power func / shift (mW, slow corner)         not run               86.0 / 38.0
IR drop func, shift, capture, BIST (VDD)     typical corner        0.59, 0.23, 0.75, 0.73%
mutants by the main bench alone              23 of 30, 18 of 20    29 of 30, 19 of 20
core insertion delay, slow (ns)              2.933                 3.005
hold-buffer area                             0.76%                 0.91%
cell area (um2)                              960,231               962,575
============================================ ===================== =====================

The worst setup of the run of commit 65b5f84 with the fill comes from the
fill record (``runs/fill-timing.rst``), and its mutant counts from the main
bench before this pass. The project's own checks in the release run:
``measure`` 17 of 17 (utilization 54.0%, insertion 3.005 ns, chains 701 to
713 flops, groups within 1.64%, hold buffers 0.91%, TopMetal2 spacing
5.00 um, no signal wire or via above Metal5), ``scan-sim`` 8 of 8,
``xcheck-netlist`` 6 of 6, ``bist-sim`` 2 of 2, ``dac-timing`` 65 of 65 (setup margin 0.434 ns slow, hold margin 0.292 ns fast) and ``fill-timing`` 8 of 8 (worst +0.134 ns). ``make signoff`` took 79 minutes in all.
