Release 1.0: make signoff in a clean checkout
=============================================

Run of commit fa7c56a on 2026-12-26, on the build machine (15 cores,
48 GB). The checkout was a fresh work tree of that commit with nothing
added, and its ``build/`` folder started empty, so the flow ran from
synthesis. The command was::

    make signoff SIGNOFF_FLAGS=--release

It ended with exit 0 after 235 minutes::

    signoff: 173 minutes, exit 0
    make exit 0

Steps and times
---------------

========================================== ========== ===================================
step                                       wall time  result
========================================== ========== ===================================
flow, synthesis to the GDS, eight threads  62 min     every stage written; see below
variant ``func``, ``--release``            53 min     SIGNOFF PASS, 30 passed
variant ``shift``, ``--release``           53 min     SIGNOFF PASS, 30 passed
power and IR, four runs                    46 min     each 2 of 2 (power, ir)
the six project checks                     21 min     all pass, as listed below
========================================== ========== ===================================

The project checks: ``measure`` 17 passed, ``scan-sim`` 8 passed,
``xcheck-netlist`` 6 passed, ``bist-sim`` 2 passed, ``dac-timing`` 65
passed, ``fill-timing`` 8 passed, each with 0 failed.

The two variants ran one after the other, as the Makefile of commit
c3b897c runs them, at 14 cores each, and the out-of-memory killer stopped
nothing. The verdict lines::

    SIGNOFF PASS barberry_exc-func: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS barberry_exc-shift: 30 passed; not applicable: frozen, rebuilt, levels, faults

Each variant's report (``build/signoff/<variant>/report.json``) has
``release: true`` and the verdict PASS.

The same database as commit 23f9a7e
-----------------------------------

Every stage's stamp (the hash of its inputs) and every stage's database,
``synth.odb`` to ``final.odb``, equal byte for byte those that the flow
of commit 23f9a7e built (compared with ``md5sum`` against that checkout's
build folder), and ``synth.v`` is the same file. The GDS files differ in
their bytes but not in their contents: ``strmcmp -s`` of the two
``final.gds`` files ended with exit 0. The flow at eight threads therefore
repeats exactly, and every figure below equals that of the release run of
commit 23f9a7e (``runs/fourth-pass.rst``) except the bench's time.

Figures
-------

======================================== ==========================================
figure                                   run of commit fa7c56a
======================================== ==========================================
setup, worst over modes and corners      +0.474 ns (``dac_data[15]``, func)
hold, worst over modes and corners       +0.060 ns
timed endpoints, exceptions              50,497; 31 exceptions, 3 multicycles
cells, cell area                         52,880 logic cells; 9.6258e5 um2 as sign-off rounds it
wire length                              3.375 m
mutants, main bench alone                29 of 30 (96.7%), 19 of 20 (95%)
coverage, main bench alone               93.9% of lines, 93.1% of branches
gate-level simulation                    24 of 24
bench runs' time                         48 s (func), 45 s (shift)
core insertion delay, slow               3.005 ns
utilization                              54.0%
scan chains, groups                      701 to 713 flops; groups within 1.64%
hold-buffer area                         0.91%
DAC margins                              setup 0.434 ns slow, hold 0.292 ns fast
fill-timing, worst                       setup +0.134 ns, hold +0.098 ns
======================================== ==========================================

Power and IR drop on VDD, with the core rail (power without the pads):

========== ============== ========== ============ ==========
mode       corner         power (mW) core (mW)    IR, VDD
========== ============== ========== ============ ==========
func       slow           86.0       53.5         0.59%
shift      slow           38.0       22.8         0.23%
capture    slow           89.6       73.3         0.75%
bist       slow           81.7       74.4         0.73%
func       typical        106.5      66.9         0.59%
shift      typical        45.9       27.5         0.22%
========== ============== ========== ============ ==========

The typical-corner figures of the final database are recorded here for the
first time; the release run of commit 23f9a7e lost those runs to the
out-of-memory killer. They equal those of the database of commit 34aa2c2
(106.5 mW in func) to the digits shown.

The bench
---------

The bench's twelve runs took 48 s together in variant func and 45 s in
variant shift, against the 40 s of the plan. Sign-off runs the bench
beside its other checks at 14 jobs; in variant func, a GDS comparison
(``strmcmp``) ran beside it as well. ``make bench`` alone took 34.6 s at
commit 38f0fd6. The sum of the runs' own times is what counts; the
slowest runs were ``workload`` (16.4 s), ``sync`` (9.6 s), ``stress``
(7.2 s) and ``frames`` (6.2 s) in variant func.

After the release run, ``make bench`` in the same checkout on the idle
machine (load average about 2) counted 49 s and then 54 s; in the second,
the runs' CPU time (53.7 s) equalled their wall time, so the time is the
runs' own and not contention. ``make bench`` in a checkout of commit
38f0fd6, whose bench had nine runs, counted 44 s the same hour. The
machine's speed varies from day to day, but the bench is over the plan's
40 s at this commit. This stays open.

Hand-off
--------

``make handoff`` in the same checkout, after ``make signoff``: ``handoff:
15 of 15 views written, 0 failures`` (51 s); the netlist read with the slow
SPEF and the func SDC gave a worst setup slack of 0.474 ns. ``make pinout``
on the same database wrote ``doc/pinout.rst`` (72 pads, 46 signal, 12 core
supply, 14 I/O supply).
