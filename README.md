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
The next base, release 2.0, is built from this RTL with spare cells (below);
until it is declared, the figures under "Targets and results" are those of
releases 1.0 and 1.1.

Releases 1.0 and 1.1 stay buildable from their commits, each in a clean
checkout outside the project's folder (the lock beside the project now holds
release 1.1's bench, which release 1.0's `tb/` does not match, so `lock`
fails there; outside it the check is not applicable, and their `lock`
results stand in `runs/release-1.0.rst` and `runs/eco-offset-binary.rst`):

    git clone <this repository> rel10 && cd rel10 && git checkout fa7c56a
    make signoff SIGNOFF_FLAGS=--release        # release 1.0, about 4 hours
    git clone <this repository> rel11 && cd rel11 && git checkout 5000ab8
    make signoff-eco SIGNOFF_FLAGS=--release    # release 1.1, about 4 hours

### Release 2.0, the spare-cell base: built, not yet declared

Release 2.0 is built from RTL again: release 1.1's function in the
sources, 38 clusters of spare cells for metal-only fixes (532 spare cells
and 152 tie cells, about 1% of the logic cells; the floorplan chapter
derives their count and places, the specification states their purpose),
and the flow SDC no longer times the tester's scan enable into the SPI
registers against `spi_sclk` (no such path at global route). The die,
floorplan, pads, grid and DAC stage are release 1.0's. `runs/release-2.0.rst`
records the run, the spares' mix and map, the comparison with release 1.1,
the fitness trial and what failed on the way.

**Release 2.0 is not declared yet.** The flow of commit b1f506f built the
base in the project's build folder (`runs/release-2.0.rst` says which
stages ran at which commit), and both sign-off variants ran on it
with `--record` (which wrote the new base's rows of `runs/signoff.csv`),
not with `--release`; the clean-checkout run of `make signoff
SIGNOFF_FLAGS=--release` that declares a release has not been made.
In that run, variant func ended in SIGNOFF PASS (29 passed; not applicable:
frozen, rebuilt, levels, faults, record), and `make measure` (17),
`scan-sim` (8), `xcheck-netlist` (6), `bist-sim` (2), `dac-timing` (65)
and `make spares` passed with 0 failed; `make handoff` wrote 15 of 15 views
and `make pinout` found the pinout unchanged. **`make fill-timing` failed**
(7 of 8): with the fill extracted as grounded metal the SPI output path
reads -0.210 ns at `spi_miso` (+0.316 ns in sign-off without the fill),
since this placement runs that path about 1 mm to its pad; it is open.
Variant shift ended in SIGNOFF PASS too (29 passed, same not-applicable
list); the power and IR runs of capture, BIST and the typical corner
passed.

<img src="runs/release-2.0-routed.png" width="49%"> <img src="runs/release-2.0-dac-stage.png" width="20%">

Release 2.0's routed die with the 684 spare and tie cells in yellow (Metal4
is left out, since it is drawn in the same colour), and the DAC stage with
the supply grid and its wiring, both drawn by `make spares`.

| figure | release 1.1 (commit 5000ab8, release run) | release 2.0 base (commit b1f506f, in-place run) |
|---|---|---|
| setup, hold (worst over modes and corners) | +0.474 ns, +0.060 ns | +0.305 ns (DAC window, `dac_data[15]`), +0.091 ns |
| DAC margins (slow setup, fast hold) | 0.434 ns, 0.292 ns | 0.265 ns, 0.266 ns (ratio 1.00) |
| cells (synthesized), placed cells | 62,505, 65,311 | 62,505, 65,954 (684 spare and tie cells) |
| cell area, utilization | 963,071 um2, 54.0% | 973,402 um2, 54.2% |
| wire length | 3,379,226 um | 3,358,894 um |
| core clock insertion delay (slow) | 3.005 ns | 2.910 ns |
| clock-pin slew (typical) | 75.1 ps | 94.2 ps |
| scan chains, groups | 701 to 713, 1.64% | 701 to 713 (1.71%), 1.64% |
| hold-buffer area | 0.91% | 0.71% |
| func power and IR, slow | 86.0 mW, 0.59% | 86.4 mW, 0.55% |
| shift power and IR, slow | 38.0 mW, 0.23% | 38.1 mW, 0.22% |
| capture, BIST power and IR, slow | 94.0 mW 0.75%, 81.7 mW 0.73% | 105.1 mW 0.74%, 82.0 mW 0.73% |
| func, shift power and IR, typical | 106.5 mW 0.59%, 45.9 mW 0.22% | 107.0 mW 0.56%, 46.1 mW 0.22% |
| sign-off verdicts | SIGNOFF PASS func and shift, `--release` | SIGNOFF PASS func and shift, `--record` (not a release run) |
| `make fill-timing` | 8 of 8 (release 1.0: worst setup +0.134 ns) | 7 of 8: `spi_miso` -0.210 ns, open |

## Targets and results

Every figure below comes from `make signoff SIGNOFF_FLAGS=--release` in a
clean checkout of commit fa7c56a (`runs/release-1.0.rst`), unless its source
names another run. Its final database is that of the release run of commit
23f9a7e (`runs/fourth-pass.rst`), so the figures of the two runs are equal
except the bench's time. Power and IR drop are at the slow corner (1.08 V, 125 C),
where the specification states its targets.

| target | specification | measured | source |
|---|---|---|---|
| core clock, setup | 86.4 MHz (11.574 ns), slow corner, 5% OCV, 3% uncertainty | +0.474 ns worst over every mode and corner (the DAC window at `dac_data[15]`, func); +0.768 ns between registers (IFFT engine start, func, capture and BIST) against +0.042 ns in the run of commit 65b5f84 | sign-off `slack` |
| hold | 50 ps uncertainty, slow and fast corners | +0.060 ns worst over every mode and corner (capture, fast corner) | sign-off `slack` |
| timing with the fill | setup and hold met with the fill's capacitance | +0.134 ns setup and +0.098 ns hold worst, func and shift at both corners, with the fill extracted as grounded metal (11.6% more wire capacitance) | `make fill-timing` |
| placement timing | within 5% of the period (-0.58 ns) | -0.169 ns worst over func and shift at both corners (flow run of commit 450b034) | `make placement-timing` |
| core insertion delay | at most 3.5 ns from the pad, slow corner | 3.005 ns | `make measure` |
| clock-pin slew, port skew | 150 ps at typical; port registers near the mean | 75.1 ps worst; pass in all four modes | sign-off `clocks` |
| DAC window (B3) | data changes inside 0 to 4.05 ns after `dac_clk`, with about equal margins at both corners | slow 1.244 to 3.303 ns, fast 0.332 to 1.397 ns; setup margin 0.434 ns slow, hold margin 0.292 ns fast (0.820 and 0.120 in the run of commit 65b5f84) | `make dac-timing`, `runs/dac-timing.rst` |
| utilization | 53% | 54.0% | `make measure` |
| routing | no violation, no overflow, signals on Metal1 to Metal5 | 0 router violations, 0 overflow; 0 signal or clock wires or vias above Metal5, 46 port pins on the bond pads | sign-off `routing`, `make measure` |
| DRC, LVS | no marker, every pin on its net | DRC 0 markers (591 rules and density); LVS 0 opens, 0 shorts, 0 faults at any macro edge | sign-off `drc`, `lvs` |
| density | the kit's global and window limits | Activ 37.1%, GatPoly 16.7%, TopMetal1 37.0% (minimums 35, 15 and 25%) on the fill of the run of commit 65b5f84 | sign-off `drc`, `runs/fill-timing.rst` |
| electrical | slew, capacitance and fanout within the Liberty limits at every corner | 0 pins over in all four modes at all three corners | sign-off `electrical` |
| scan chains | 8, two per group, within 5% | 701 to 713 flops (1.71%); shift simulation through all 8 passes | `make measure`, `make scan-sim` |
| scan groups | flops equal within 2% | 1,403 to 1,426 (1.64%) | `make measure` |
| hold-buffer area | under 8% of cell area | 0.91% | `make measure` |
| TopMetal2 spacing | 5 um beside lines over 5 um wide for over 50 um | 5.00 um, 0 violations | `make measure` |
| static IR drop | 2% per rail at 1.25 x peak (1.6% at peak) | func 0.59% at 86.0 mW, shift 0.23% at 38.0 mW, capture 0.75% at 89.6 mW, BIST 0.73% at 81.7 mW (VDD, slow corner); at the typical corner func 0.59% at 106.5 mW, shift 0.22% at 45.9 mW | sign-off `ir` of each variant |
| equivalence, RTL comparison | final netlist equal to the synthesized one and to the RTL | both pass; the 24 of 5,712 register next states that the proof left open showed no difference in 64 random runs of 20,000 cycles | sign-off `equiv`, `rtl` |
| crossings | every crossing listed with its scheme | 23 of 23 items pass | sign-off `crossings` |
| gate-level simulation | every bench run on both netlists | 24 of 24 (12 runs on each netlist, four starts each), the capture strobe included | sign-off `gatesim` |
| four-state simulation | no control output unknown after reset | 0 unknown samples on the final netlist | `make xcheck-netlist` |
| memory BIST on the final netlist | pass, and a forced fault found | 2 of 2: every FAIL bit 0, DONE 102,668 cycles after the request, and FAIL on `u_ci_mem0` alone with one of its read-data bits held low | `make bist-sim` |
| DAC samples per cycle | 1.0 in service and at the stress rate | 1.0 and 1.0 | sign-off `bench` |
| bench runs | all pass, under 40 s together | 12 of 12; 48 s (func) and 45 s (shift) in the release run of commit fa7c56a, and 49 s and 54 s by `make bench` at that commit on the idle machine after it; not met (34.6 s by `make bench` at commit 38f0fd6 on an earlier day) | sign-off `bench` |
| coverage | 90% of lines and branches | 93.9% of lines and 93.1% of branches, by the main bench alone | sign-off `coverage` |
| mutants | 85% of 30, 70% of 20 in control logic, by the main bench alone at a release | 29 of 30 (96.7%), 19 of 20 (95%) | sign-off `mutants` |
| cells | about 32,000 planned, corrected to 62,400 at the first synthesis | 62,481 synthesized (52,880 logic cells, 5,756 registers); 962,575 um2 of cells after the ECO | sign-off `size` |
| die | 3,250 um square at RTL freeze | 3,250 x 3,250 um | sign-off `goals` |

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
| `make synth floorplan scan pdn place stitch cts grt route eco final` | the flow stages, each saving `build/flow/<stage>.odb` and rerun only when its inputs' contents change; `final` writes the GDS with seal ring and fill |
| `make placement-timing` | the placed chip's setup slack in func and shift at both corners against 5% of the period |
| `make early` | `signoff run --early` on the placed database |
| `make signoff` | the GDS, the whole sign-off run of variant func and then of variant shift, power and IR drop of capture and BIST and of func and shift at the typical corner, then `measure`, `scan-sim`, `xcheck-netlist`, `bist-sim`, `dac-timing` and `fill-timing` on the final database; `SIGNOFF_FLAGS=--release` applies the release bars |
| `make record` | `runs/signoff.csv`, the figures that a release run is held to, from both variants |
| `make handoff` | the hand-off views in `build/handoff` (GDS, LEF, Liberty at three corners, netlists, SPEF, SDC of each mode) |
| `make pinout` | the pinout of the routed database in `build/pinout.rst`, compared with `doc/pinout.rst`; `PINOUT_FILE=doc/pinout.rst` rewrites that file |
| `make xcheck-rtl`, `make measure`, `make scan-sim`, `make bist-sim`, `make dac-timing`, `make fill-timing` | the project's own checks (four-state reset, layout figures, scan shift, BIST through the TAP on the final netlist, the DAC window at the pins, timing with the fill) |
| `make spares` | every spare cell of the final database with its type, place, tie cell, clock leaf and reset, checked (locked, unmoved and unresized since placement, inputs tied, outputs open, supply pins joined, clock from a group clock gate, reset driven, outside the keep-outs), and pictures of the routed die with the spares marked and of the DAC stage |
| `make spare-trial` | the fitness trial of the spares, not part of a release: one spare NAND2 and one spare flop wired in metal only on a copy of the final database, and `signoff run --only frozen,routing,drc` on it with `signoff/barberry_exc_spare_trial.toml` |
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
failed` after 17 minutes, beside sign-off's variant shift. In the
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

`signoff/pending` is empty. The ECO's one miss of the run of commit
6d117c2, the root net of the DAC registers' clock group rerouted by the
ECO's detailed router, is closed: the route step holds the wires of the
DAC stage, and `make eco-dac-stage` passed at commit 5000ab8.

Open for release 2.0 (the spare-cell base of commit b1f506f):

- Release 2.0 is not declared: the clean-checkout run of `make signoff
  SIGNOFF_FLAGS=--release` has not been made; the base was built and signed
  off in the project's build folder with `--record`.
- `make fill-timing` fails on the base: -0.210 ns at `spi_miso` (func, slow
  corner) with the fill as grounded metal, where sign-off reads +0.316 ns.
  The SPI output logic lies about 1 mm from its pad in this placement.
- The flow's ECO stage was not rerun whole after its `mend` step changed:
  `mend` alone ran on the stage's `eco_route.odb`, whose inputs had not
  changed, and the stage's stamp was written as make computes it
  (`runs/release-2.0.rst`). The clean-checkout run will build the stage
  whole.
- The spare cells' fitness trial passed on the database of commit 2844062,
  before the last two `mend` changes (two and then one buffer); it was not
  run again on the final database.
- The capture window draws 105.1 mW (release 1.0: 89.6 mW), 14.2 mW of it
  more on the pads: DAC pads that change once more in the 23 ns window as
  the bench's scan pattern lands in other flops of the new chains. The
  drop, 0.74%, is inside the limit.

These weaknesses are known and written down:

- `make fill-timing` extracts the fill as grounded metal, an upper bound on
  the floating fill, and leaves out the Activ and GatPoly fill. Its worst
  setup with the fill is +0.134 ns.
- The Activ density is 37.1% against 35%. Fill up to 2 um of the pads
  reached 38.8% but has not been through the kit's DRC, so the 12 um
  keep-out stays.
- The bench's twelve runs took 45 to 54 s together at commit fa7c56a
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
