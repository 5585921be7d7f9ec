# Barberry-EXC

Barberry-EXC is a DRM exciter in IHP SG13G2. It takes the content server's
multiplex as a byte stream, applies the channel coding and OFDM framing of
ETSI ES 201 980 for robustness modes A and B at occupancies up to 20 kHz,
transforms each symbol, and upconverts the baseband to a real 86.4 MS/s signal
for an external 16-bit DAC, one sample in every core cycle, with the carrier
anywhere from 0.15 to 26.1 MHz. The chip is one flat level, `barberry_exc`: a
ring of 72 pads around a core of about 62,500 cells and eight SRAMs, with scan
in four staggered shift-clock groups, memory BIST and a JTAG TAP.

![routed layout](runs/fourth-pass-routed.png)

**Release 1.0 is commit fa7c56a.** `make signoff SIGNOFF_FLAGS=--release`
in a clean checkout of that commit, with an empty build folder, ran the flow
from synthesis to the GDS and then the whole sign-off, and ended with exit 0
after 235 minutes (`runs/release-1.0.rst`): both sign-off variants,
`barberry_exc-func` and `barberry_exc-shift`, end in SIGNOFF PASS with the
release bars (nothing pending, the main bench alone over the mutant bars),
the power and IR runs of capture, BIST and the typical corner pass, and
every project check passes. `make handoff` built all 15 views from that
database. `signoff/pending` was empty at that commit. The flow repeated the database of
commit 23f9a7e byte for byte, stage by stage.

From commit fa7c56a to commit b0b73cd the commits left `rtl/`, `tb/`,
`model/`, `tests/units/`, `flow/`, `design.json` and
`signoff/barberry_exc.toml` as they were, so `make signoff` rebuilt release
1.0's database there: the 51 inputs that the release run's report lists
with their hashes (RTL, bench, SDC, design file, netlist, database and GDS)
were hashed again after the ECO's commits and none differed.

### Release 1.1, the offset-binary ECO

Release 1.1 adds CTRL bit 1, `OFFSET_BINARY`, which sends every DAC sample
with bit 15 inverted for a DAC that takes offset binary (the interface
chapter). It is made as a functional ECO on release 1.0's routed database,
whose RTL and flow stay frozen: the RTL, model, unit-test and bench changes
are patches in `eco/offset_binary/` that make applies to a copy, the copy
is synthesized by the flow's own synthesis, and the ECO's Tcl steps copy
the new register's cone and the changed read-back cone from that netlist,
put one XOR ahead of `dac_data[15]`'s register, stitch the new scan flop
into chain 5 and route the changes incrementally while the wires of the
DAC stage are held (`runs/eco-offset-binary.rst`).

**Release 1.1 is commit 5000ab8.** `make signoff-eco SIGNOFF_FLAGS=--release`
in a clean checkout of that commit, with an empty build folder, rebuilt
release 1.0's database with the flow (its `final.odb` and `final.def` equal
those of release 1.0's release run byte for byte, and `strmcmp -s` finds the
two `final.gds` equal), built the ECO on it, ran both variants of
`signoff/barberry_exc_offset_binary.toml` with the release bars, the power
and IR runs and the project checks on the ECO's database, and ended with
exit 0 after 228 minutes (`runs/eco-offset-binary.rst`):

    SIGNOFF PASS barberry_exc_offset_binary-func: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS barberry_exc_offset_binary-shift: 30 passed; not applicable: lock, rebuilt, levels, faults

The `lock` check had nothing to compare in that checkout, which did not lie
beside the project's lock; run from the project's own checkout at the same
commit, it passes (1 of 1), and `signoff lock` reports 0 of 66 locked files
missing or changed. The ECO's database of the clean checkout equals, byte
for byte, the one that the same steps built in release 1.0's build folder
before it. Every project check passed on the ECO's database: `measure`
17, `scan-sim` 8, `xcheck-netlist` 6, `bist-sim` 2, `dac-timing` 65,
`fill-timing` 8 and `eco-dac-stage` 79, each with 0 failed; the power and
IR runs of capture, BIST and the typical corner passed. After the run, in
the same checkout, `make handoff ECO=offset_binary` wrote 15 of 15 views
and `make pinout ECO=offset_binary` found the pinout equal to
`doc/pinout.rst` but for its source line. Release 1.0 stays
buildable as it was: the commits after fa7c56a leave its RTL, bench, flow
and configuration as they were, and the flow rebuilt its database exactly
(release 1.0's own sign-off was not run again in this run).
The figures of release 1.1 below come from the clean-checkout run of commit
5000ab8 unless another run is named.

| figure | release 1.0 (commit fa7c56a) | release 1.1 (commit 5000ab8) |
|---|---|---|
| sign-off verdicts, `--release` | SIGNOFF PASS, func and shift | SIGNOFF PASS, func (30 passed) and SIGNOFF PASS, shift (30 passed) |
| setup, hold (worst) | +0.474 ns, +0.060 ns | +0.474 ns, +0.060 ns |
| DAC margins (slow setup, fast hold) | 0.434 ns, 0.292 ns | 0.434 ns, 0.292 ns (`make dac-timing` 65 of 65) |
| cells added, removed, moved, resized | - | 56, 10, 0, 0 (goals 56, 10, 0, 0) |
| nets routed again | - | 140 (goal 140); the 75 nets of the DAC stage keep their wires |
| cell area, wire length | 962,575 um2, 3,375,252 um | 963,071 um2, 3,379,226 um |
| power and IR, slow corner | func 86.0 mW 0.59%, shift 38.0 mW 0.23%, capture 89.6 mW 0.75%, BIST 81.7 mW 0.73% | func 86.0 mW 0.59%, shift 38.0 mW 0.23%, capture 94.0 mW 0.75%, BIST 81.7 mW 0.73% |
| scan chains, groups | 701 to 713, groups within 1.64% | 701 to 713 (chain 5 713, the new flop after CTRL bit 0), groups within 1.64%; `make scan-sim` 8 of 8 |
| coverage, main bench alone | 93.9% lines, 93.1% branches | 93.9% lines, 93.1% branches |
| mutants, main bench alone | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 |
| bench runs' time | 48 s, 45 s | 59 s (func), 59 s (shift), side by side |
| DAC stage against release 1.0 | - | the 75 nets of the stage keep their wires; DAC register clock arrivals within 0.2 ps; `make eco-dac-stage` 79 of 79 |

Routed release 1.0 (left) and the ECO with its new cells crossed (right),
drawn by `make eco-pictures` at commit 5000ab8; `runs/eco-offset-binary-dac-stage.png` shows
the DAC stage with the supply grid and the XOR by the sum's driver.

<img src="runs/release-1.0-routed.png" width="49%"> <img src="runs/eco-offset-binary-routed.png" width="49%">

### Main after release 1.1: the offset-binary function in the RTL

Release 1.1's function is now part of the sources. The ECO's RTL, model,
unit-test and bench patches are applied to `rtl/`, `model/`,
`tests/units/`, `tb/` and `design.json` (twelve bench runs, `+test=jtag,format`
among them), `make vectors` with the merged model rewrites
`tests/cases/*.hex` byte for byte, and the ECO's folder, its sign-off
configuration, its make file, its two CI steps, its bad-input case and the
hand-off's ECO option are gone. The locked files are now release 1.1's bench
(`tb/` and `tests/cases/*.hex`) and the limits; the project keeps its own
open items in `signoff/pending` and copies no `pending` file from the lock.
The base built from this RTL with spare cells (below) is not yet a
release; the figures under "Targets and results" are those of its sign-off
in the project's build folder, made without a clean checkout and without
`--release`.

Releases 1.0 and 1.1 stay buildable from their commits, each in a clean
checkout outside the project's folder (the lock beside the project now holds
release 1.1's bench, which release 1.0's `tb/` does not match, so `lock`
fails there; outside it the check is not applicable, and their `lock`
results stand in `runs/release-1.0.rst` and `runs/eco-offset-binary.rst`):

    git clone <this repository> rel10 && cd rel10 && git checkout fa7c56a
    make signoff SIGNOFF_FLAGS=--release        # release 1.0, about 4 hours
    git clone <this repository> rel11 && cd rel11 && git checkout 5000ab8
    make signoff-eco SIGNOFF_FLAGS=--release    # release 1.1, about 4 hours

### Main: the spare-cell base, timed to the interface's SPI and TAP clock phases and with the scan enable timed in capture

Main holds release 1.1's function in the sources and 38 clusters of spare
cells for metal-only fixes (532 spare cells and 152 tie cells; the
floorplan chapter derives their count and places, the specification states
their purpose, `runs/release-2.0.rst` records the first base built with
them). Its constraints follow the interface chapter's port timing and
clock phases:

- `spi_mosi`, `spi_cs_n`, `jtag_tms` and `jtag_tdi` take their input
  delays from the falling edge of their clock;
- `spi_sclk` and `jtag_tck` are timed with a 40 ns high and a 50 ns low
  phase, the shortest that the interface states, in a 90 ns period;
- mode capture times the scan enable `strm_valid` as data from the tester
  (4.63 ns into the core period, 0 ns at the earliest) to every chain
  flop's SCE pin, the group gates' test enables and the stagger counter;
- the flow's ECO stage gives the 32 falling-edge SPI flops, which take the
  scan enable half a core period after the tester's change, a branch of
  their own, and repairs setup and hold in mode capture; its `fill_setup`
  stage judges setup with the fill's share of the wire capacitance.

`make port-timing` times what these constraints cover and is one of `make
signoff`'s project checks.

Main also puts an antenna diode beside every signal pin where a net
crosses the edge of an SRAM or a pad (commit fe404e0; the floorplan
chapter), since those blocks' abstracts hide gates and metal that the
flow's antenna check and sign-off's do not count, and `make antenna-gds`
measures the antenna ratios on the final GDS with the gates and metal
inside the blocks.

**This base is not signed off.** Its layout with the diodes was built from
an empty build folder with the stage inputs of commit fe404e0 and judged
there, not in a clean checkout and not with `--release`
(`runs/antenna-diodes.rst`):

- `SIGNOFF FAIL barberry_exc-func: 29 passed; failed: record`. The
  slack passes, but capture setup fell to +0.035 ns (from +0.619 ns on
  the layout without the diodes, commit 4cceff3's flow), so
  `setup_slack_ns` lies 0.244 ns from the recorded 0.279 where 0.231 is
  allowed, and `excepted_endpoints` reads 15,417 against 15,389.
- `SIGNOFF FAIL barberry_exc-shift: 29 passed; failed: record`, on the
  same two figures (setup 0.035 against the recorded 0.301 ns, excepted
  endpoints 15,417 against 15,389); shift 38.2 mW with 0.23% IR drop.
- `make antenna-gds` fails: 42 markers on 10 gates of 3 nets, ratios of
  200.1 to 200.8 against the limit of 200, none of them on a net of an
  SRAM or pad.
- Setup +0.035 ns worst (capture, slow corner; func and BIST +0.302 ns
  at `dac_data[15]`, shift +0.753 ns), hold +0.053 ns worst (capture,
  fast corner); clock-pin slew 71.1 ps; DRC 3 of 3, LVS 26 of 26; func
  86.4 mW with 0.55% IR drop.

On the same database `make measure` (17), `scan-sim` (8),
`xcheck-netlist` (6), `bist-sim` (2) and `dac-timing` (65) passed with 0
failed, and `port-timing` passed 84 of 84. Not run on it: `make fill-timing`, the power and IR runs
of capture, BIST and the typical corner, `make spares`, `make pinout` and
`make handoff`.

**A new layout is being judged.** The causes of these misses were traced
and mended in the flow (`runs/capture-hold-antenna-margin.rst`): the
ECO's capture step had judged the stream inputs' hold through
`repair_timing`'s own placement estimates, so hold is now repaired only in
sessions that read the extraction alone, and each stream data input gets a
chain of delay cells after its pad; the excepted endpoints that grew are
antenna diode pins on the reset nets, which carry no timing check (`make
reset-reach`); and every gate within 10% of a cumulative antenna limit now
gets a diode after each detailed route of the ECO and `fill_setup`. The
flow of commit 38dd2a9 built that layout from the route stage in the build
folder: the ECO's last hold step in capture read +0.101 ns and added no
cell, and one gate stayed within 10% of an antenna limit (194.55, with a
diode beside it). On it, in the build folder, variant func ends in
`SIGNOFF PASS barberry_exc-func: 29 passed` (run with `--record`, so that
`record` was not applicable; setup +0.098 ns worst, in capture, hold
+0.055 ns), and `make antenna-gds` passes with 0 markers. **`make fill-timing` fails
there**: `spi_miso` reads -0.135 ns of setup with the fill extracted as
metal (func, slow corner), because the ECO's setup repair put a buffer
between the SPI output's inverter and its pad, so `fill_setup`'s move of
the pad's driver found nothing to move while the gate one cell further
back still drives the long wire. From commit 8ac8009 the move walks back
through such buffers and inverters to the long wire (a trial of the stage
in a scratch folder read `spi_miso` at +0.539 ns with the fill's average
share, where the judged layout's stage had read +0.199 ns); main's flow
therefore no longer builds the judged layout exactly, and the layout with
that move has not been judged. `signoff/pending` lists the miss, and keeps the record's
`excepted_endpoints` (15,417 against 15,389, antenna diode pins on the
reset nets), since `runs/signoff.csv` is renewed only once everything
passes. Variant shift ends in `SIGNOFF FAIL barberry_exc-shift: 29
passed; failed: record`, where `record` failed only because the two record
rows then in `signoff/pending` had nothing failing under them once
`--record` took the new figures; its other checks pass with the same
slack. The power and IR runs of capture (105.2 mW, 0.74%), BIST (82.2 mW,
0.74%) and the typical corner (func 107.0 mW, 0.56%; shift 46.2 mW,
0.22%) pass, as do `dac-timing` (65), `port-timing` (84) and `make
handoff` (15 of 15 views).

The layout without the diodes (commit 4cceff3's flow) had signed off in
the build folder (SIGNOFF PASS in both variants, with the project checks
and power runs passing); `runs/constraints-falling-edge.rst` records it.
Main no longer builds that layout.

![routed die with the antenna diodes](runs/antenna-diodes-routed.png)

The routed die of commit fe404e0's flow: macros, pads and placement
density.

## Targets and results

The measured column gives variant func's sign-off of commit fe404e0's
flow (the layout with the antenna diodes) in the project's build folder and
the project checks on that database (`runs/antenna-diodes.rst`), not a
clean-checkout or release run, unless a row names another run: rows
marked "4cceff3" come from the sign-off of the layout without the diodes
(`runs/constraints-falling-edge.rst`, third run), which were not run again. Power and IR drop are at the slow corner
(1.08 V, 125 C), where the specification states its targets. Misses are in
bold.

| target | specification | measured | source |
|---|---|---|---|
| core clock, setup | 86.4 MHz (11.574 ns), slow corner, 5% OCV, 3% uncertainty | +0.035 ns worst over every mode and corner (capture, slow corner, `strm_chan[1]` through eight hold cells); func and BIST +0.302 ns (the DAC window), shift +0.753 ns; **the record's 0.279 ns is missed by more than its 0.231 ns** | sign-off `slack`, `record` |
| hold | 50 ps uncertainty, slow and fast corners | +0.053 ns worst (capture, fast corner); func and BIST +0.056 ns, shift +0.103 ns (fast corner) | sign-off `slack` |
| SPI and TAP ports, scan enable | the interface's budgets from the falling edge, phases of 40 ns high and 50 ns low; setup and hold in every mode, capture included | 84 of 84: SPI and TAP setup +0.257 ns worst (`spi_miso`, slow), hold +0.259 ns (`spi_cs_n`, fast); scan enable in capture +0.297 ns setup (SCE pins, slow) and +0.256 ns hold (fast), reaching all 5,673 chain flops, 4 gate test enables and 2 stagger registers | `make port-timing` |
| timing with the fill | setup and hold met with the fill's capacitance | 4cceff3: 8 of 8 with the fill extracted as grounded metal (11.5% more wire capacitance): setup +0.001 ns worst (`dac_data[15]`, func, slow), `spi_miso` +0.274 ns, hold +0.095 ns worst | `make fill-timing` |
| placement timing | within 5% of the period (-0.58 ns) | +0.577 ns worst over func and shift at both corners (CI of commit b29d312, the same placement inputs) | `make placement-timing` |
| core insertion delay | at most 3.5 ns from the pad, slow corner | 2.935 ns | `make measure` |
| clock-pin slew, port skew | 150 ps at typical; port registers near the mean | pass in variant func: clock-pin slew 71.1 ps worst; port skew in every mode within its limit, the stagger counter and the SPI output register listed as clocked apart (`[[timing.offset]]`) | sign-off `clocks` |
| DAC window (B3) | data changes inside 0 to 4.05 ns after `dac_clk`, with about equal margins at both corners | slow 1.211 to 3.482 ns, fast 0.304 to 1.436 ns; setup margin 0.257 ns slow, hold margin 0.264 ns fast (ratio 0.97) | `make dac-timing` |
| utilization | 53% | 54.3% | `make measure` |
| routing | no violation, no overflow, signals on Metal1 to Metal5 | sign-off `routing` 6 of 6; 0 signal wires or vias above Metal5, 0 signal ports off the bond pads | sign-off `routing`, `make measure` |
| DRC, LVS | no marker, every pin on its net | DRC 3 of 3 items (the kit's main rules and density; the extra rules off, as for every design over 10,000 cells); LVS 26 of 26 | sign-off `drc`, `lvs` |
| electrical | slew, capacitance and fanout within the Liberty limits at every corner | 37 of 37 items pass | sign-off `electrical` |
| scan chains | 8, two per group, within 5% | 701 to 713 flops (1.71%); shift simulation through all 8 passes | `make measure`, `make scan-sim` |
| scan groups | flops equal within 2% | 1.64% | `make measure` |
| hold-buffer area | under 8% of cell area | 0.75% | `make measure` |
| TopMetal2 spacing | 5 um beside lines over 5 um wide for over 50 um | 5.00 um, 0 violations | `make measure` |
| static IR drop | 2% per rail at 1.25 x peak (1.6% at peak) | func 0.55% at 86.4 mW, shift 0.23% at 38.2 mW (VDD); 4cceff3: capture 0.74% at 105.1 mW, BIST 0.73% at 82.0 mW; typical corner func 0.56% at 107.0 mW, shift 0.22% at 46.1 mW | sign-off `ir` |
| equivalence | final netlist equal to the synthesized one | 6 of 6 items pass | sign-off `equiv` |
| crossings | every crossing listed with its scheme | 23 of 23 items pass in variant func, the start synchronizer's entry naming the scan enable `strm_valid` under `gated_by` | sign-off `crossings` |
| gate-level simulation | every bench run on both netlists | 24 of 24 | sign-off `gatesim` |
| four-state simulation | no control output unknown after reset | 6 of 6, 0 unknown samples on the final netlist | `make xcheck-netlist` |
| memory BIST on the final netlist | pass, and a forced fault found | 2 of 2 | `make bist-sim` |
| DAC samples per cycle | 1.0 in service and at the stress rate | bench 18 of 18 items pass | sign-off `bench` |
| bench runs | all pass, under 40 s together | **73 s** in variant func; 48 s and 45 s in the release run of commit fa7c56a, also over 40 s | sign-off `bench` |
| coverage | 90% of lines and branches | 93.9% of lines and 93.1% of branches, by the main bench alone | sign-off `coverage` |
| mutants | 85% of 30, 70% of 20 in control logic, by the main bench alone at a release | 29 of 30 (96.7%), 19 of 20 (95%); the survivors are the encoder's last-cell mask bit 5 and the cell interleaver's `write_start` (weaknesses below) | sign-off `mutants` |
| cells | about 32,000 planned, corrected to 62,400 at the first synthesis | size 2 of 2 items pass; the netlist is synthesized from the same RTL as release 2.0's base (62,505 cells) and has the same 684 spare and tie cells | sign-off `size` |
| die | 3,250 um square at RTL freeze | 3,250 x 3,250 um | sign-off `goals` |
| antennas in the GDS | the kit's cumulative metal ratio of 200, with the gates and metal inside the SRAMs and pads | **42 markers on 10 gates of 3 nets, 200.1 to 200.8**; none on a net of an SRAM or pad; 2,704 SRAM and pad pins with a diode within 40 um | `make antenna-gds`, `final_macro_diodes.rpt` |

## Building

The project needs these installed tools: OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout, SymbiYosys with ABC, Python 3 with NumPy, the IHP SG13G2 PDK in
`$PDK_ROOT`, and the sign-off command `signoff`, which the project needs and
does not contain. `bash .ci/run` installs the Debian packages that it uses.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: installs what it needs and runs `make check` |
| `make check` | unit tests, the bench with coverage and mutants, the mutant proofs, the flow to global placement and its timing against the 5% bound, the early sign-off check, the floorplan and scan check, and the project checks on bad inputs |
| `make units` | every unit test against its model |
| `make bench`, `make mutants` | `signoff run --only lock,design,bench` (with coverage and mutants) |
| `make vectors` | the bench's vectors from the reference model |
| `make synth floorplan scan pdn place stitch cts grt route eco fill_setup final` | the flow stages, each saving `build/flow/<stage>.odb` and rerun only when its inputs' contents change; `fill_setup` judges setup with the fill's share of the wire capacitance and moves a far pad driver; `final` writes the GDS with seal ring and fill |
| `make placement-timing` | the placed chip's setup slack in func and shift at both corners against 5% of the period |
| `make early` | `signoff run --early` on the placed database |
| `make signoff` | the GDS, the whole sign-off run of variant func and then of variant shift, power and IR drop of capture and BIST and of func and shift at the typical corner, then `measure`, `scan-sim`, `xcheck-netlist`, `bist-sim`, `dac-timing`, `port-timing`, `fill-timing` and `antenna-gds` on the final database; `SIGNOFF_FLAGS=--release` applies the release bars |
| `make record` | `runs/signoff.csv`, the figures that a release run is held to, from both variants |
| `make handoff` | the hand-off views in `build/handoff` (GDS, LEF, Liberty at three corners, netlists, SPEF, SDC of each mode) |
| `make pinout` | the pinout of the routed database in `build/pinout.rst`, compared with `doc/pinout.rst`; `PINOUT_FILE=doc/pinout.rst` rewrites that file |
| `make xcheck-rtl`, `make measure`, `make scan-sim`, `make bist-sim`, `make dac-timing`, `make port-timing`, `make fill-timing`, `make antenna-gds` | the project's own checks (four-state reset, layout figures, scan shift, BIST through the TAP on the final netlist, the DAC window at the pins, the SPI and TAP ports from their clock edges and the scan enable in capture, timing with the fill, antenna ratios of the GDS with the gates and metal inside the SRAMs and pads, about half an hour) |
| `make spares` | every spare cell of the final database with its type, place, tie cell, clock leaf and reset, checked (locked, unmoved and unresized since placement, inputs tied, outputs open, supply pins joined, clock from a group clock gate, reset driven, outside the keep-outs), and pictures of the routed die with the spares marked and of the DAC stage |
| `make spare-trial` | the fitness trial of the spares, not part of a release: one spare NAND2 and one spare flop wired in metal only on a copy of the final database, and `signoff run --only frozen,routing,drc` on it with `signoff/barberry_exc_spare_trial.toml` |
| `make reset-reach` | a report, not a check: the endpoints that the reset bound covers in func and shift on the database after the clock tree and on the final one, those on antenna diodes counted apart, and whether the rest are the same pins |
| `make mutant-proofs` | the unit proof for a mutant that no port can see, and two broken mutations that it must reject |

`build/` holds every result and is not part of the repository. On the build machine (15
cores, 48 GB) `bash .ci/run` took 20 minutes from a clean clone of commit
85fdbf7 with an empty HOME and ended with `20 passed, 0 failed` (15 minutes
at commit f76a3bd). With the two CI steps of the ECO (`make eco-units eco-bench`), `bash
.ci/run` took 27 minutes from a clean clone of commit 5000ab8 with an empty
HOME, beside the flow of the clean-checkout run, and ended with exit 0 and
`22 passed, 0 failed`. The ECO's two steps left with its folder at commit 78ee8a4,
where `bash .ci/run` ended with `19 passed, 1 failed` (the placement
timing of the merged RTL, -0.584 ns against -0.579 ns); at commit 90333f3,
with the spare cells and the second repair after legalization, it ended
with exit 0 and `20 passed, 0 failed` after 23 minutes, and at commit
6548bc8 (the release 2.0 base's record) with exit 0 and `20 passed, 0
failed` after 17 minutes, beside sign-off's variant shift. At commit
b29d312 (the constraint mend, with the port-timing case in `make
checks-selftest`) it ended with exit 0 and `20 passed, 0 failed` after 37
minutes, beside the flow's ECO stage, and at commit e8fbe1f (the stitch
and ECO changes for the capture items) with exit 0 and `20 passed, 0
failed` after about 55 minutes, beside the flow. In the
release run of commit fa7c56a, `make signoff` from an empty build folder
took 235 minutes: the flow from synthesis to the GDS 62 minutes at eight
threads, the variants func and shift 53 minutes each, the four power runs
46 minutes and the project checks 21 minutes. Each sign-off variant holds
about 17 GB, so `make signoff` runs the variants one after the other;
at commit 5000ab8 `make signoff-eco` ran them side by side at seven jobs each, the second
20 minutes after the first, with nothing else beside them (timings of its
clean-checkout run in `runs/eco-offset-binary.rst`).

The design is flat, so no timing script across a hierarchy is needed.

## Documents

The specification and its chapters are in `doc/` (start at `doc/index.rst`):
the specification with its floorplan and clocking, the interface at the
ports and registers, the unit boundaries, one chapter per unit's data path,
the integration notes and pinout for the board and chip integration, scan,
verification and the design review. Run records are in `runs/`, with
`runs/table.csv` listing every run and `runs/signoff.csv` the figures that
release runs are held to. `runs/dac-timing.rst` is the DAC timing at the
pins, and `runs/fourth-pass-paths.rst` the worst paths of each mode.

## RTL freeze

RTL freeze was declared at commit bd12351. Two changes followed, each for a
reason from a report or a review: the IFFT engine's pass flags are
registered (commit 2370fa3, the worst setup path of the whole run of commit
65b5f84), and a write to `UNDERRUN` clears the counter's full flags (commit
d608d72, a fault found by checking the interface chapter against the RTL,
review row P9).

## Open items and weaknesses

`signoff/pending` lists the record's `excepted_endpoints`, 15,417 on
both layouts against 15,389 on record, and `make fill-timing`'s
`spi_miso` miss (-0.135 ns). On the layout of commit 38dd2a9's flow `make
antenna-gds` passes with 0 markers, and `measure` (17), `scan-sim` (8),
`xcheck-netlist` (6), `bist-sim` (2) and `spares` pass with 0 failed
(`runs/capture-hold-antenna-margin.rst`). Still open:

- The whole `make signoff` (both variants, the power and IR runs and every
  project check, `fill-timing` and `antenna-gds` among them) and the
  hand-off views on the layout of commit 38dd2a9's flow, whose causes of
  the misses below are mended (`runs/capture-hold-antenna-margin.rst`):
  started, not ended when this was written.

- The layout with the antenna diodes is not signed off: variant func
  fails `record` (capture setup +0.035 ns against the recorded 0.279 ns,
  and 15,417 excepted endpoints against 15,389), and so does variant shift on the same figures. The record was
  not rewritten, since it is written only from passing checks.
- Capture setup fell from +0.619 ns to +0.035 ns on that layout: the
  stream inputs' path to `u_strm_if` carries eight hold cells that the
  ECO's hold repair in capture added after reading -0.292 ns at the fast
  corner, because the capture step's repair had judged those paths on its
  own placement estimates (traced in `runs/capture-hold-antenna-margin.rst`;
  mended in the flow from commit cd5e2f6).
- `make antenna-gds` finds 10 gates on 3 nets over the ratio of 200
  (200.1 to 200.8): the inputs of `u_core/u_hb_interp/_4047_`,
  `wire9891` and `u_core/u_ifft/u_engine/fanout4006`, plain nets between
  standard cells that pass the flow's and sign-off's antenna checks, where
  `check_antennas` read 198.4 to 199.9. The flow from commit cfc73cd gives
  every gate within 10% of a limit a diode; `make antenna-gds` has not yet
  run on its layout.
- The delay chains at the stream pads stand in front of every load of the
  pad; `fill_setup` moves a load back where its capture setup is short and
  its hold allows, and one load (`u_strm_if/hold9752`) keeps a chain about
  0.7 ns longer than its hold needs. A chain in front of the short loads
  alone was not built.
- Not run on this layout: `make fill-timing`, the power and IR runs of
  capture, BIST and the typical corner, `make spares`, `make pinout` and
  `make handoff`; no clean-checkout run of `make signoff
  SIGNOFF_FLAGS=--release`.
- Each sign-off variant holds about 17 GB and more: beside variant func
  at 7 jobs, variant shift at 7 jobs was stopped by the out-of-memory
  killer (its sign-off process held 18 GB). `make signoff` runs the
  variants one after the other, with no other large run beside them.
- With the fill, the DAC window's setup margin was +0.001 ns on the layout
  without the diodes (`dac_data[15]`, func, slow corner); `make
  fill-timing` has not run on this layout.

These weaknesses are known and written down:

- `make port-timing` and sign-off read `spi_miso` 0.053 ns apart on the
  same extraction of the database of commit b29d312's flow (+0.205 ns against
  +0.258 ns); the cause was not traced.
  The check judges the worst path of each kind, not every path.
- The SPI and TAP clocks are timed in a 90 ns period, so that both phases
  sit at their least together; the paths from an edge to the same edge one
  period later see 10 ns less than any clock that the interface allows.
- `make fill-timing` extracts the fill as grounded metal, an upper bound on
  the floating fill, and leaves out the Activ and GatPoly fill. The
  `fill_setup` stage scales the flow's extraction by the fill's average
  share and moves pad drivers only; a path that runs past more fill than
  the average and that no pad driver's move can mend would be found only
  by `make fill-timing`.
- The Activ density is 37.1% against 35%. Fill up to 2 um of the pads
  reached 38.8% but has not been through the kit's DRC, so the 12 um
  keep-out stays.
- The bench's twelve runs took 73 s and 66 s in the variants func and
  shift of this base's sign-off, and 45 to 54 s together at commit fa7c56a
  (48 s and 45 s in the release run's variants, 49 s and 54 s in two runs of
  `make bench` on the idle machine after it), against the 40 s of the plan.
  The same `make bench` at commit 38f0fd6, whose bench had nine runs, took
  44 s that day, where 34.6 s had been counted on an earlier day, so the
  machine's speed varies, but the plan's figure is not met. Sign-off passes
  with a note. The `workload` run (12 to 16 s), which must run at the real
  rate to reach its power window, is the largest share.
- Releases 1.0 and 1.1: the flow SDC timed the tester's scan enable into
  the SPI registers against `spi_sclk`, a path that exists only in test
  mode on `core_clk` and that no sign-off mode times; global route ended at
  -0.188 ns on it. From commit 90333f3 a false path removes it (no such
  path at global route of the spare-cell base).
- Two mutants that sign-off draws cannot be seen at the chip's ports: the
  encoder's last-cell mask bit 5, which its unit test catches, and the cell
  interleaver's `write_start`, which `make mutant-proofs` shows cannot act.
- The cell count is about twice the plan's first estimate; the IFFT and the
  upconverter are the largest units.
- With the ECO's `format` test the bench's runs take 65 s (ECO variant func,
  beside the other variant), further over the 40 s of the plan.
- The ECO's frozen exceptions name the ten removed cells of `rd_hold[1]`'s
  old cone by their synthesized names; a change of the ECO that removes
  other cells must list them again.
- The capture workload draws 4.4 mW more on the pads with the ECO (94.0 against
  89.6 mW); the core rail and IR drop are unchanged. Its cause was not traced
  beyond the pads' share.
- The held nets of the DAC stage leave the ECO's route step without route
  guides (the detailed router reads the guides of every net, so release
  1.0's had to go); the guides are not part of the GDS, the DEF or any
  view, but a later ECO on this database would route those nets again only
  after a global route of them.
- The two ECO variants side by side, the second 20 minutes after the first,
  left 0.8 GB of the 48 GB free at their worst (the clean-checkout run of
  commit 5000ab8); any other run beside them risks the out-of-memory
  killer, as happened once in the run of commit 6d117c2.
- The clean-checkout run lay outside the project's own folder, where the
  sign-off `lock` check finds no lock to compare and is not applicable; the
  check passes from the project's checkout.
