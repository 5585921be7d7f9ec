# Barberry-EXC

Barberry-EXC is a DRM exciter in IHP SG13G2. It takes the content server's
multiplex as a byte stream, applies the channel coding and OFDM framing of
ETSI ES 201 980 for robustness modes A and B at occupancies up to 20 kHz,
transforms each symbol, and upconverts the baseband to a real 86.4 MS/s signal
for an external 16-bit DAC, one sample in every core cycle, with the carrier
anywhere from 0.15 to 26.1 MHz. The chip is one flat level, `barberry_exc`: a
ring of 72 pads around a core of about 62,000 cells and eight SRAMs, with scan
in four staggered shift-clock groups, memory BIST and a JTAG TAP.

![routed layout](runs/third-pass-routed.png)

The design is **not signed off**. The whole sign-off run on the GDS of
commit 65b5f84 ends in SIGNOFF OPEN: 28 checks pass, and the one item that
fails, `routing`'s top layer, is the locked limit that counts the signal
pads' port pins on TopMetal2 and that misstates the requirements for a chip
with a pad ring. Every other miss is a project target, listed below and in
`signoff/pending`.

## Targets and results

Every figure below, except those whose source names another run, comes from
one run: `make signoff SIGNOFF_FLAGS=--record` in a clean checkout of commit
65b5f84 (RTL of commit bd12351), recorded in `runs/third-pass.rst`. The
stages from synthesis to detailed routing were not rerun there: their inputs
are unchanged since commit f2bd518, and the checkout took that commit's
databases with equal stamps. The ECO stage and everything after it ran in
the checkout.

| target | specification | measured | source |
|---|---|---|---|
| core clock, setup | 86.4 MHz (11.574 ns), slow corner, 5% OCV, 3% uncertainty | +0.042 ns worst over every mode and corner (func, capture and BIST at the slow corner, inside the IFFT engine) | sign-off `slack` |
| hold | 50 ps uncertainty, slow and fast corners | +0.073 ns worst over every mode and corner (func, capture and BIST at the fast corner) | sign-off `slack` |
| placement timing | within 5% of the period (-0.58 ns) | +0.246 ns worst over func and shift at both corners (func, slow, an IFFT engine register); DAC outputs +1.763 ns, with the `dac_clk` pad as the forwarded clock's latency | runs/placement-dac-model.rst, `make placement-timing` |
| core insertion delay | at most 3.5 ns from the pad, slow corner | 2.933 ns | `make measure` |
| clock-pin slew, port skew | 150 ps at typical; port registers near the mean | 101.8 ps worst; pass in all four modes | sign-off `clocks` |
| SRAM clock lead (B2) | about 0.75 ns ahead of the registers, slow | 0.056 to 1.030 ns ahead of the mean register arrival | `make measure` |
| DAC window (B3) | data changes mid-window (0 to 4.05 ns after `dac_clk`) at both corners | slow 0.824 to 2.917 ns (centre 1.87), fast 0.160 to 1.245 ns (centre 0.70, early); hold margin 0.120 ns fast | runs/dac-timing.rst |
| utilization | 53% | 54.0% | `make measure` |
| routing | no violation, no overflow, signals up to Metal5 | 0 router violations, 0 overflow; 46 port pins on TopMetal2 | flow; sign-off `routing` |
| DRC, LVS | no marker, every pin on its net | DRC 0 markers (591 rules and density, extra rules left out as at a release); LVS 0 opens, 0 shorts, 0 faults at any macro edge | sign-off `drc`, `lvs` |
| electrical | slew, capacitance and fanout within the Liberty limits at every corner | 0 pins over in all four modes at all three corners | sign-off `electrical` |
| scan chains | 8, two per group, within 5% | 699 to 713 flops (2.0%); shift simulation through all 8 passes | `make measure`, `make scan-sim` |
| scan groups | flops equal within 2% | 1,399 to 1,426 (1.93%) | `make measure` |
| hold-buffer area | under 8% of cell area | 0.76% | `make measure` |
| TopMetal2 spacing | 5 um beside lines over 5 um wide for over 50 um | 5.00 um, 0 violations | `make measure` |
| static IR drop | 2% per rail at 1.25 x peak (1.6% at peak) | func 0.56% at 106.2 mW, shift 0.22% at 45.8 mW, capture 0.71% at 104.2 mW, BIST 0.76% at 105.4 mW (VDD, typical corner); capture and BIST from `--only power,ir` runs on the same database | sign-off `ir` |
| test-mode power (L5) | capture and BIST below the functional peak | totals below func (capture 104.2, BIST 105.4 against 106.2 mW), but without the pads capture (88.7 mW) and BIST (96.6 mW) draw more from the core rail than func (66.5 mW); their IR drop stays under the limit | sign-off `power` per variant |
| equivalence, RTL comparison | final netlist equal to the synthesized one and to the RTL | both pass; 25 of 19,304 points of the RTL comparison on random cycles | sign-off `equiv`, `rtl` |
| crossings | every crossing listed with its scheme | 23 of 23 items pass | sign-off `crossings` |
| gate-level simulation | every bench run on both netlists | 18 of 18 | sign-off `gatesim` |
| four-state simulation | no control output unknown after reset | 0 unknown samples on the final netlist | `make xcheck-netlist` |
| memory BIST on the final netlist | pass, and a forced fault found | 2 of 2 (pass, and FAIL on the forced macro) | `make bist-sim` |
| DAC samples per cycle | 1.0 in service and at the stress rate | 1.0 and 1.0 | sign-off `bench` |
| bench runs | all pass, under 40 s together | 9 of 9 (60 s in this run and 45 to 54 s in the CI runs of commits 3604e89 and af63a1a, on a loaded machine; under 40 s in the CI run of commit 6e528bd), plus 10 of 10 in the second bench at commit 3604e89 | sign-off `bench`, `tests/run_bench.sh extra` |
| coverage | 90% of lines and branches | 99.5% of lines, 99.4% of branches (93.7% and 92.9% by the main bench alone) | sign-off `coverage` |
| mutants | 85% of 30, 70% of 20 in control logic | 27 of 30 (90%), 19 of 20 (95%) in this run; 29 of 30 and 19 of 20 in the CI runs of commits 3604e89 and af63a1a, whose second bench catches the two clock-gate mutants; the main bench alone 76.7% and 90% | sign-off `mutants` |
| cells | about 32,000 planned | 62,484 synthesized (52,887 logic cells, 5,752 registers); 960,231 um2 of cells after the ECO | sign-off `size` |
| CIC order | 5 planned, 4 to 6 accepted | 4, the nearest to the planned cell count | runs/first-synthesis.rst |

At the placement stage the clocks are ideal. The placement report sets the
rising delay of the `dac_clk` pad into its board load, at the early derate,
as the forwarded clock's latency, so that the DAC window is counted from the
pad's output as it is after the tree. Without it the 16 DAC outputs read
-1.999 ns there. CI holds every mode and corner of the placed chip to the
5% bound (`make placement-timing`).

## Building

The tools are those of the `chip` machine: OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, Yosys (with `read_slang`), Verilator, Icarus Verilog,
KLayout, SymbiYosys with ABC, Python 3 with NumPy, the IHP SG13G2 PDK in `$PDK_ROOT`, and the
sign-off command `signoff`, which the project needs and does not contain.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: installs what it needs and runs `make check` |
| `make check` | unit tests, the bench with coverage and mutants, the mutant proofs, the flow to global placement and its timing against the 5% bound, the early sign-off check, the floorplan and scan check, and the project checks on bad inputs |
| `make units` | every unit test against its model |
| `make placement-timing` | the placed chip's setup slack in func and shift at both corners against 5% of the period |
| `make mutant-proofs` | the unit proof for a mutant that no port can see, and two broken mutations that it must reject |
| `make bench`, `make mutants` | `signoff run --only lock,design,bench` (with coverage and mutants) |
| `make vectors` | the bench's vectors from the reference model |
| `make synth floorplan scan pdn place stitch cts grt route eco final` | the flow stages, each saving `build/flow/<stage>.odb` and rerun only when its inputs' contents change; `final` writes the GDS with seal ring and fill |
| `make early` | `signoff run --early` on the placed database |
| `make signoff` | the GDS, the whole sign-off run, the shift peak's power and IR drop, the power of capture and BIST, then `measure`, `scan-sim`, `xcheck-netlist`, `bist-sim` and `dac-timing` on the final database |
| `make xcheck-rtl`, `make measure`, `make scan-sim`, `make bist-sim`, `make dac-timing` | the project's own checks (four-state reset, layout figures, scan shift, BIST through the TAP on the final netlist, the DAC window at the pins) |

`build/` holds every result and is not part of the repository. On this
machine `bash .ci/run` took 19 minutes from a clean checkout of commit
af63a1a, with an empty HOME, and ended with `20 passed, 0 failed` (29
minutes for commit 3604e89 while other runs loaded the machine). In the clean checkout of commit f2bd518 the flow from
synthesis to the ECO stage took 62 minutes at eight threads. In that of
commit 65b5f84 the ECO stage took 33 minutes and `make signoff` 110 minutes
in all (the GDS, the whole sign-off run of 70 minutes, the power variants
and the project's scripts), ending with exit 0 on SIGNOFF
OPEN.

The design is flat, so no timing script across a hierarchy is needed.

## Documents

The specification and its chapters are in `doc/` (start at `doc/index.rst`):
the specification, the interface at the ports and registers, the unit
boundaries, one chapter per unit's data path, the floorplan, scan,
verification, integration notes and the design review. Run records are in
`runs/`, with `runs/table.csv` listing every run and `runs/signoff.csv` the
figures that later sign-off runs are held to. `runs/dac-timing.rst` is the
DAC timing at the pins for the board.

## RTL freeze

RTL freeze is declared at commit bd12351. Every RTL change after it needs a
reason from a report, a review or a failing test.

## Open items

Every miss, of the sign-off checks and of the project's own targets, stands
in `signoff/pending` with its figure. Open, in order of weight:

- `routing`: the 46 port pins of the signal pads lie on TopMetal2 above the
  locked Metal5 limit for signals. The limit misstates the requirements for a
  chip with a pad ring; no wire runs above Metal5.
- Setup closes with +0.042 ns inside the IFFT engine, against +0.296 ns in
  the run of commit f2bd518. Only the ECO differs between the two runs (its
  repairs now read sign-off's corner capacitance, and its first hold round
  inserted 50 buffers where it had inserted 11); which change took the
  margin was not traced (`runs/third-pass.rst`).
- The DAC bus changes mid-window at the slow corner but early at the fast
  one (centre 0.70 ns against the window's middle of 2.03 ns, hold margin
  0.120 ns), so finding B3 is met only at the slow corner. The `dac_clk`
  pad lies 2.4 mm from the `core_clk` pad, so its branch leads the DAC
  registers by 1.09 ns where 1.8 ns was planned, and a delay on the DAC
  registers' clock large enough to centre the fast corner would leave about
  0.1 ns of setup at the slow one.
- Finding L5: in total capture and BIST stay below the functional peak, but
  the core rail draws more in both (88.7 and 96.6 mW against 66.5 mW without
  the pads). The IR drop of every mode is under its limit.
- The bench assertion that holds the capture-mode multicycle path to
  `spi_miso` cannot fail at RTL, where `spi_miso` and the scan outputs are
  low in test mode. Sign-off runs the capture test on the final netlist only
  as the power workload of capture mode, and a strobe moved one period late
  failed there in 4 of 8 seeds.
- Mutant survivors: in the CI run of commit 3604e89, 29 of 30 and 19 of 20
  are caught. The encoder's last-cell mask (bit 5 of `two_n - 2`) leaves
  stale label bits that the unit interface requires to be zero and that no
  unit reads, so only the encoder's unit test catches it. The cell
  interleaver's `write_start` mutant cannot act (`make mutant-proofs`), but
  sign-off does not read that proof. At a release only the design's own
  bench counts, and it catches 76.7% (bar 85%).
- The bench's nine runs took 45 to 60 s in the runs of this session, on a
  machine loaded by other runs, over the 40 s asked for, and under 40 s in the CI run of
  commit 6e528bd on a quiet one.
- The fill is not in the extracted parasitics, and its density margins are
  thin (run of commit f2bd518): TopMetal1 26.7% (grid alone), Activ 36.9%
  and GatPoly 16.4% against 25%, 35% and 15%.
- The cell count is about twice the plan's estimate; the IFFT and the
  upconverter are the largest units.
