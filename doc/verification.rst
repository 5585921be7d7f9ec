Verification
============

The self-checking testbench drives ``barberry_exc`` at its pins and checks
``dac_data`` against vectors from the bit-exact model. The model
(``model/barberry.py``) chains the unit models from stream bytes and register
settings to DAC samples, and ``model/gen_vectors.py`` writes one vector file
for each run that checks the DAC (``make vectors``). Each unit also has its own
test against its own model under ``tests/units/``.

Bench runs
----------

Every run is a plusargs entry of the bench, named ``test=NAME``. The runs'
own times must add up to less than 40 s in Verilator. The sign-off tool
counts them that way too, although it starts the runs side by side.
``BB_PERIOD`` 32 is used wherever whole frames are needed.

The twelve runs below take 15.8 million core cycles. The eleven runs other
than ``capture`` (6,858 cycles, 0.04 s) took 34.1 to 36.0 s in all with
``tests/run_bench.sh`` at load averages of 6 to 10 on the 15-core build
machine, and up to 43.6 s when it was busier. ``make bench`` at commit
38f0fd6 with ``capture`` added counted 34.6 s for all twelve.

.. list-table::
   :header-rows: 1
   :widths: 10 70 20

   * - run
     - checks
     - vectors
   * - workload
     - Service rate ``BB_PERIOD`` 1800, mode B, 20 kHz, 64-QAM, NCO at 26.1 MHz. The DAC against the model from the first sample of symbol 0, no underrun, ``FIGURE dac_samples_per_cycle``. Its window over the first transform gives the activity for the functional power peak.
     - ``workload.hex``
   * - stress
     - ``BB_PERIOD`` 32, mode A, 20 kHz, 64-QAM over super frame 0 and into super frame 1 past its first multiplex-frame boundary. No underrun, ``FIGURE stress_samples_per_cycle``, the DAC against the model.
     - ``stress.hex``
   * - frames
     - ``BB_PERIOD`` 32, mode B, 20 kHz, 16-QAM, protection level 1, a whole super frame and the start of the next, with the delay checked in every frame. MSC block 2 is begun before its slot and completed after it: LATE_FRAME is set, its cells carry label 0, the rest of it is dropped, and block 3 is used in its own slot.
     - ``frames.hex``
   * - resets
     - ``rst_n``, ``strm_rst_n`` and ``jtag_trst_n`` alone and together at their minimum lengths, from a random state and in mid-traffic, ``strm_rst_n`` at each of the 16 crossing-FIFO pointer values and in each cycle of a crossing, and an access in the first cycle after each reset. Reset released before each of the three frames: the frame pulses are ignored until the super-frame pulse, then the DAC against the model. The ports are judged from the first ``core_clk`` edge after ``rst_n`` falls, because a simulation from a random start applies an asynchronous clear only at a clock edge.
     - ``resets.hex``
   * - spi
     - Every register's reset value, write and read back at 10 MHz (``BB_PERIOD`` at each test value from 1024 down to 32), back-to-back reads at the slowest phase of ``core_clk``, a write in the first frame after ``rst_n``, frames cut short, unknown addresses, STATUS_CLR against a set of the same bit, ``irq``. Mode B at occupancy 5 and the reserved ``BB_PERIOD`` 5, where the load of symbol 2 waits for the interleaver's first frame and is cut by the next strobe: ``UNDERRUN`` reads exactly 1,280.
     - none
   * - jtag
     - The TAP state machine, IR capture, IDCODE, BYPASS and unknown codes, ``jtag_trst_n`` and five cycles of ``jtag_tms`` high. IR and DR scans that rest in Pause and return through Exit2, and Capture followed by Update with no shift. From release 1.1 (``+test=jtag,format``, in ``tb/`` since release 1.1's function joined the RTL) the ``format`` test follows: CTRL read-back of bit 1, the idle code of each format, the ``resets`` vectors sent in offset binary against the model at the model's cycles, 32 changes of format in mid-signal at 16 phases of the SPI frame against ``core_clk`` (the first sample in the new format at the fourth or fifth ``core_clk`` edge after the 40th SPI edge), a realignment in each format, ``strm_rst_n``, ``jtag_trst_n`` and a cut SPI frame alone with the bit set and an access at once after each, ``TX_EN`` cleared in offset binary, a BIST run with the bit set (0x0000 throughout), and ``rst_n`` alone with the bit set (0x0000, then CTRL 0).
     - none
   * - bist
     - A BIST run with CHECK on macro 0 started in mid-transform, with register accesses, a frame pulse and a CHECK request on macro 2 while it is busy. It must end with DONE and the FAIL bit of macro 0 alone, and ALIGNED must still be 0. Then one run with CHECK on each other macro, each ending with DONE and that macro's FAIL bit alone, normal frames from a clean start against the model, and ``rst_n`` in a run.
     - ``resets.hex``
   * - sync
     - ``BB_PERIOD`` 32, mode B, 10 kHz. A super-frame pulse on time where a frame pulse is due, a frame pulse one cycle late and one one cycle early, then a missing pulse. SYNC_LOST, SF_MISMATCH and ALIGNED after each, and the DAC against the model through each realignment. Pulses on time of either kind are covered by stress and frames.
     - ``sync.hex``
   * - shift
     - ``test_mode`` 1, random fill shifted through all eight chains, the four groups one core period apart. Gives the activity for the shift power peak.
     - none
   * - shift_groups
     - Ones shifted for 2,920 core cycles, longer than the longest chain. Where the scan outputs follow them (a netlist with stitched chains), each of ``dac_data[7:0]`` must change in one phase of the stagger alone, two outputs to a phase, and the run ends there, because shift has replaced the state of every register. Where they stay low (RTL and the synthesized netlist), two checks of the state that shift leaves in a group follow. The frame timer (group 0) is aligned at ``BB_PERIOD`` 4 and shifted for 4,000 cycles with ``rst_n`` high. It counts one group 0 pulse in four core cycles, so the next ``frame_sync`` pulse, due three quarters of the shift length late, must find it ALIGNED with no SYNC_LOST. Then the encoder's FAC buffers are filled with ``TX_EN`` low, so that the input FIFO keeps every word, and 96 bytes that change channel at every byte (each pair of channels in both orders) must each close a word at 25 MHz with ``strm_ready`` high throughout. With the FIFO filled to its 1024 words, shift clocks the stream interface by group 1 pulses in place of ``strm_clk``, and ``strm_ready`` must fall in shift cycle 41.
     - none
   * - config_b5
     - The one configuration at ``BB_PERIOD`` 64, where the CIC keeps more low bits than at 32, from ``rst_n`` with the channels interleaved byte by byte (see the table below). The DAC against the model over its first window.
     - ``config_b5.hex``
   * - capture
     - A random scan load in test mode, two capture cycles with every group clocked, then function from ``rst_n`` with the reset values read back. ``spi_miso`` is strobed at the end of the core period after the last capture pulse, as the multicycle path of mode capture allows, and neither it nor the scan outputs of its group (``dac_data[5:4]``) may change before that strobe. At RTL both are low in test mode, so the strobe is checked on the netlists, where gate-level simulation runs it from four starts. The power workload of mode capture.
     - none

Figures are throughput as one minus the cycles covered by underruns over the
cycles measured, and must read exactly 1.0.

Extra bench
-----------

A second set of runs of the same testbench is given to the sign-off tool as an
extra bench. It counts for coverage and mutants, but not at a release, and is
run by ``tests/run_bench.sh extra``. Gate-level simulation runs only the main
bench.

.. list-table::
   :header-rows: 1
   :widths: 14 66 20

   * - run
     - checks
     - vectors
   * - configs_0 to configs_3
     - Three configurations each, every one from ``rst_n``: mode A in runs 0
       and 1, mode B in runs 2 and 3, occupancies 0 to 5 in order. The DAC
       against the model from the first sample of symbol 0 over 2 to 14
       symbols, no sticky STATUS bit and no underrun. The stream interleaves
       the blocks of each slot byte by byte (SDC, MSC, FAC in turn). Where
       the first slot's blocks come to under 900 bytes, ``strm_ready`` stays
       high up to the last byte of the first MSC block, because each byte
       closes its word and the input FIFO cannot fill.
     - ``config_a0`` to ``config_b5``
   * - bist_peak
     - A BIST run, with the power window over the March test of
       ``u_ci_mem0`` and BUSY alone in BIST_STATUS. The power workload of mode
       bist.
     - none
   * - underrun_wrap
     - ``UNDERRUN`` at the reserved ``BB_PERIOD`` 4, one missed sample in
       four cycles in mode A. The count passes 65,536 without falling, sets
       UNDERRUN_SEEN and clears on a write. ``BB_PERIOD`` 4 and 5 are the
       only settings at which a correct design misses samples.
     - none

The twelve configurations are chosen together so that the encoder's tables are
asked for every entry that a register setting can select: each MSC
constellation and protection level (4-QAM and 16-QAM at levels 0 and 1,
64-QAM at 0 to 3), each SDC constellation at every level, and every tail
pattern index r_p that occurs (0 to 6 and 8). ``OCC`` 6 and 7,
``MSC_QAM`` 3 and ``PROT`` 3 with 4-QAM and 16-QAM are written in one
configuration each, so that the register port's mapping is checked against
the model. The number of symbols checked reaches every phase of the gain
references that these modes and occupancies use. One configuration runs at
``BB_PERIOD`` 64, where the CIC keeps more low bits than at 32.

.. list-table::
   :header-rows: 1
   :widths: 16 10 10 12 12 10 14 16

   * - case
     - mode
     - OCC
     - MSC_QAM
     - SDC_QAM
     - PROT
     - BB_PERIOD
     - symbols
   * - config_a0
     - A
     - 0
     - 2
     - 1
     - 3
     - 32
     - 5
   * - config_a1
     - A
     - 1
     - 2
     - 0
     - 2
     - 32
     - 5
   * - config_a2
     - A
     - 2
     - 2
     - 0
     - 3
     - 32
     - 14
   * - config_a3
     - A
     - 3
     - 3
     - 0
     - 0
     - 32
     - 5
   * - config_a4
     - A
     - 4
     - 0
     - 0
     - 0
     - 32
     - 12
   * - config_a5
     - A
     - 6
     - 1
     - 0
     - 3
     - 32
     - 5
   * - config_b0
     - B
     - 0
     - 1
     - 0
     - 0
     - 32
     - 3
   * - config_b1
     - B
     - 1
     - 2
     - 1
     - 1
     - 32
     - 3
   * - config_b2
     - B
     - 2
     - 0
     - 1
     - 0
     - 32
     - 3
   * - config_b3
     - B
     - 3
     - 2
     - 1
     - 2
     - 32
     - 3
   * - config_b4
     - B
     - 4
     - 2
     - 0
     - 3
     - 32
     - 6
   * - config_b5
     - B
     - 7
     - 0
     - 0
     - 1
     - 64
     - 2

Where the symbols checked run into the next frame, its frame pulse is sent on
time.

Mutants
-------

The sign-off tool draws 30 mutants over all modules and 20 more in control
logic. At a release it counts only what the main bench catches, so the main
bench alone must reach 85% and 70%. The figures below come from
``signoff run signoff/barberry_exc.toml --only lock,design,bench,coverage,mutants``,
which reports the main bench alone beside the count with the extra bench.

============== ====== ============================= =================
mutants        bar    main bench alone              with extra bench
============== ====== ============================= =================
all modules    85%    29 of 30 (96.7%)              29 of 30
control logic  70%    19 of 20 (95%)                19 of 20
============== ====== ============================= =================

The release run of commit 23f9a7e (``make signoff SIGNOFF_FLAGS=--release``),
where only the main bench counts, gave the same 29 of 30 and 19 of 20, with
93.9% of lines and 93.1% of branches covered. Its twelve runs took 40.7 s
together there, with the flow's other runs loading the machine. In the
release run of commit fa7c56a they took 48 s (variant func, with a GDS
comparison beside sign-off) and 45 s (variant shift), beside sign-off's
other checks at 14 jobs, and 49 s and 54 s by ``make bench`` on the idle
machine afterwards: over the 40 s of the plan (``runs/release-1.0.rst``).
The mutant and coverage figures there were the same.

The bench of the offset-binary ECO (release 1.1) chains the ``format`` test
onto the ``jtag`` run, which adds about 2.2 s. In the ECO's clean-checkout
release run of commit 5000ab8, with the two variants side by side at seven
jobs each, the twelve runs took 59 s in each variant (65 s in the run of
commit 6d117c2), and the main bench alone covered 93.9% of lines and 93.1%
of branches and caught 29 of 30 and 19 of 20 mutants, the survivors being
those of release 1.0 (``runs/eco-offset-binary.rst``).

Some mutants are caught by one run alone. A wrong bit in the clear value of
a CIC integrator changes the output only where the integrators carry bits
below the alignment of ``BB_PERIOD`` 32, so only ``config_b5`` sees it. The
cut load in ``spi`` is the one main run in which ``UNDERRUN`` must count.
``bist`` sets every FAIL bit, each of which reaches the TAP through its
synchronizer. ``shift_groups`` sees the group clock gates in shift, and the
rate at which the stream interface closes words when the channel changes.

Two of the mutants that the sign-off tool draws cannot be caught at the
chip's ports. With bit 5 of the encoder's last-cell constant forced to 1,
old label bits stay above the last cell and in bits 63 to 60 of the last
label word. The unit interface requires those bits to be zero, and no unit
reads them, so the encoder's unit test catches the mutant
(``tests/units/mlc_enc`` fails in its mode-change case, step 13) and the chip
bench cannot. With ``write_start`` forced to 0 in the cell interleaver's
``b_valid`` update, nothing changes, because ``a_valid`` and ``b_valid[0]``
are 0 whenever ``write_start`` is asserted. ``make mutant-proofs`` proves
that invariant for the unit by PDR, with the frame builder's strobe
handshake (no new strobe until ``msc_ready``) as the only assumption on its
inputs, and shows that two mutations which break it are rejected.

Stimulus
--------

Registers are written over SPI at 10 MHz after ``rst_n``, in this order:
TX_MODE, BB_PERIOD, NCO_FREQ, then CTRL with TX_EN at 1. The vector file
gives the values.

The runs with the longest DAC comparisons (workload, stress, frames, sync,
config_b5 and the configs runs of the extra bench) clock the stream at
21.6 MHz (46.296 ns), a quarter of the core clock, with its edges on the
falling edges of ``core_clk``. This keeps the stream clock on the core clock's time grid, so Verilator schedules no
extra time steps, which shortens these runs. Every other run clocks the
stream at 25 MHz (40 ns), the specification's maximum and the period that
``design.json`` gives, starting off the core grid and drifting against it.
The crossing is then exercised at its fastest rate and in every phase
relation, with traffic in resets and bist.

Blocks are sent in the order in which their slots begin, SDC, FAC, MSC where
slots coincide, as fast as ``strm_ready`` allows. The first pulse of a case
comes 12 cycles per bit of its MSC, SDC and two FAC blocks, plus 10,000
cycles, after the last byte of the first MSC block, because the encoder takes
about 10 cycles a bit (127,588 cycles for ``resets.hex``, 251,920 for
``stress.hex``). Byte j of block n of channel c (n counts the blocks of
that channel from 0) is the j-th byte of this generator, bits MSB first:

.. code-block:: text

   state = 0xACE1 xor (c << 12) xor (n << 4), taken to 16 bits (1 if zero)
   for each bit:  out = state & 1
                  state = (state >> 1) xor (0xB400 if out)
                  byte = (byte << 1) | out

A block has the number of bits given in the vector file and ceil(bits / 8)
bytes. The bits past its length in the last byte are 0.

Vector files
------------

``tests/cases/NAME.hex`` is read with ``$readmemh``. Its first line is a
comment that names the generator. Every word is 32 bits, one per line.

=============== ================================================================================
word            contents
=============== ================================================================================
0               format version, 1
1               TX_MODE
2               BB_PERIOD
3               NCO_FREQ
4               MSC block length in bits
5               SDC block length in bits
6               FAC block length in bits (72)
7               P, number of ``frame_sync`` pulses
8               W, length of a CRC window in core cycles
9               K, number of CRC windows
10              S, number of samples in the sample window
11              FIRST, cycle of the first DAC sample that carries symbol 0
12              late block: bits 31:30 channel, bits 29:0 block index, or 0xFFFF_FFFF for none
13              C, cycles from the first high ``frame_sync`` sample to symbol 0 at the
                upconverter, less 2 x 1280 x ``BB_PERIOD``
14              L, cycles from the upconverter input to the DAC sample, FIRST - D
15              0
16 to 16+2P-1   pulse i: first high cycle, then length in cycles; pulse 0 is at cycle 0
next K          CRC-32 of window j, the samples of cycles FIRST + jW to FIRST + (j+1)W - 1
next S          samples of cycles FIRST - 16 to FIRST + S - 17, in bits 15:0
=============== ================================================================================

Cycle 0 begins at the rising edge of ``core_clk`` at which ``frame_sync`` is
first sampled high, and cycle t begins t periods later. The sample of cycle t
is the value on ``dac_data`` during cycle t, launched at the edge that begins
it and captured by the DAC at the next one. Every sample before the sample
window is 0. With the constants of :doc:`interface`, FIRST is the first high
cycle of the starting pulse plus 2 x 1280 x ``BB_PERIOD`` + C + L, where C is
``BB_PERIOD`` + 3 and L is 9, the upconverter's latency with the
fourth-order CIC filter.

The CRC is CRC-32 as in IEEE 802.3 (reflected, polynomial 0x04C1_1DB7,
initial value and final XOR 0xFFFF_FFFF) over two bytes per sample, low byte
first. Python's ``zlib.crc32`` gives the same value.

Model
-----

``model/barberry.py`` takes the registers, the pulse schedule and the late
block, generates the stream blocks above, and runs the units in order:
``mlc_enc`` (blocks to labels), ``cell_ilv`` (long interleaving), ``frame_bld``
(labels to bins), ``ifft`` (bins to 1280 samples), ``hb_interp`` and
``upconv`` (samples to DAC words). It follows the frame timer cycle by cycle
only in the upconverter. Everything before it works per symbol, per block and
per slot. The constants C and L are taken from the unit chapters and are held
once in the model.
