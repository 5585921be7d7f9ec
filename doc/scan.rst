Scan chains
===========

Every register of the core behind a group clock gate is a scan flop
(``sg13g2_sdfrbpq_1``) on one of eight chains, two in each scan group. The
flops are swapped before the power grid is built and stitched after global and
detailed placement by ``flow/scripts/stitch.tcl``, which reads
``build/flow/place.odb`` and writes ``build/flow/stitch.odb`` and the chain
list ``build/flow/scan_chains.txt``.

The spare flops (from release 2.0, see the specification) are scan flops
behind the group clock gates too, but they are not functional registers:
the stitch skips every ``spare_*`` flop by name and gives it no scan tie,
since its D, SCD and SCE pins are already tied low. They are on no chain,
and the chain and group figures below count the real logic only.

Ports
-----

The scan ports share their pads with the stream input and the low byte of the
DAC bus. ``test_mode`` selects them and ``strm_valid`` is the scan enable.

======= ====== ================ ==================== ==================
chain   group  shift clock      scan in              scan out
======= ====== ================ ==================== ==================
0       0      ``shift_clk0``   ``strm_data[0]``     ``dac_data[0]``
1       0      ``shift_clk0``   ``strm_data[1]``     ``dac_data[1]``
2       1      ``shift_clk1``   ``strm_data[2]``     ``dac_data[2]``
3       1      ``shift_clk1``   ``strm_data[3]``     ``dac_data[3]``
4       2      ``shift_clk2``   ``strm_data[4]``     ``dac_data[4]``
5       2      ``shift_clk2``   ``strm_data[5]``     ``dac_data[5]``
6       3      ``shift_clk3``   ``strm_data[6]``     ``dac_data[6]``
7       3      ``shift_clk3``   ``strm_data[7]``     ``dac_data[7]``
======= ====== ================ ==================== ==================

The scan input of chain c is the core side of the ``strm_data[c]`` input pad,
the net that also feeds ``strm_if``. The scan output drives the
``dac_data[c]`` pad through a ``sg13g2_mux2_1`` selected by ``test_mode``.
Synthesis folds the RTL's constant ``scan_out`` into the DAC output gate
(``test_mode`` low and data), so the stitch replaces that gate with the mux,
whose A0 input keeps the functional bit. In function the pad sees the same
value as before.

The scan enable is the core net ``u_core/scan_en`` (``test_mode`` and
``strm_valid``). Every chain flop's SCE is on it or on a buffer behind it. The
functional case analysis holds this net at 0, so ``repair_design`` does not
buffer it. Where placement has not already given it a tree, the stitch builds
one from clusters of at most eight pins.

Scan-enable timing
------------------

The tester changes ``strm_valid`` 4.63 ns into a core period (0 ns at the
earliest). After a fall the capture pulse comes at the next core edge, and
after a rise the first shift pulse. Mode shift holds the scan enable at 1;
mode capture times it as data from that input delay to every chain flop's
SCE pin, to the test enables (SCE) of the four group clock gates and to the
stagger counter, at the slow and the fast corner: a change must arrive
before the next core edge and must not reach a pin before the edge that it
follows has passed. The falling-edge SPI flops take the scan enable at the
falling edge of their group's pulse, so a change must reach them within
half a core period of the edge that it follows, and a falling-edge flop
whose group pulses in the period of a change takes the new value at that
pulse's falling edge. The flow's ECO stage repairs setup and hold in mode
capture, and ``make port-timing`` reports the worst path to each group of
pins and counts the pins that ``strm_valid`` reaches.

The ECO stage repairs hold only in sessions that read the extraction
alone. Once ``estimate_parasitics -placement`` has run in a session,
``repair_timing`` puts a placement estimate in place of the extraction on
each net that it examines, and can so read a short path as met: the steps
that take placement estimates for the nets that they create (the
electrical repair, and the scan enable's branch in capture) leave hold to a
session of their own. Each hold repair reads the extraction again after a
round and goes on while hold is short on it. The nets that the repairs
create have no extraction and are timed without wire, and the later route
and mend steps resize and split some of them again, so the stage ends with
a hold repair in each of func, shift and capture on the extraction of the
routed and mended database, with a margin of 0.05 ns, and routes the delay
cells that this adds.

Because ``strm_valid`` is a port input in capture, sign-off's port-skew
check counts every register that the scan enable reaches. The stagger
counter is among them. It decodes the group gates' enables and so runs on
the ungated core clock, about 1.4 ns ahead of the registers behind the
gates at the slow corner (run of commit b29d312). It is listed as clocked
apart by design (a ``[[timing.offset]]`` entry of the sign-off
configuration); its path from ``strm_valid`` is timed at its own clock
arrival.

Membership
----------

A flop is on a chain when its clock, traced back through buffers, inverters
and the test input (A1) of the stream and SPI clock muxes, reaches one of the
four ``sg13g2_slgcp_1`` group gates. The gate's ``g_group`` index gives the
group. In shift mode the flops behind ``u_strm_clk_mux`` shift with group 1
and those behind ``u_spi_clk_mux`` with group 2 (``GROUP_STREAM`` and
``GROUP_SPI`` of ``exc_core``).

The TAP registers on ``jtag_tck`` and the stagger counter in ``u_clkrst`` on
the ungated core clock stay plain flops and are on no chain. The TAP's
registers on the core clock (the start synchronizer and the BIST controls) are
behind a group gate and are chained. A scan flop that reaches no group gate
gets SCE tied low and SCD on its own Q.

Order
-----

Each group is sorted by y and cut at the middle, so chain 2g holds the
southern half and chain 2g+1 the northern half. The stream pads and the DAC
pads both rise from south to north, so each chain's ports lie on its own side
of the cut. The flops on the group clock itself are laid out in columns from
west to east, up one column and down the next. The flops behind the test
clock muxes form one block, the falling-edge flops first and the
rising-edge ones after them, which is spliced into that order after the
group-clock flop nearest to the block's first flop. Every chain therefore
starts on a group-clock flop.

The flops behind a mux are clocked about 1.2 ns after the rest of their
group in shift mode. The flow's SDC times them on their pad clocks alone
(``strm_clk``, ``spi_sclk``), so the scan path into the block is a crossing
without a hold check and gets no hold repair. Two ``sg13g2_dlygate4sd3_1``
cells (``scan_hold_<c>_0`` and ``_1``) therefore stand ahead of the block's
first flop or latch. The block's own last flop launches late into an
earlier-clocked flop, which needs no delay. A head behind a mux, as in
earlier layouts, took its scan input straight from the port and missed
shift hold by 0.2 ns (chains 3 and 7).

The column width is the square root of three times the chain's bounding area
per flop, kept between 20 um and 150 um, so that steps along a column and
between columns are about equal. The falling-edge flops of a group are kept in
one half so that one latch serves them.

Falling-edge flops
------------------

The SPI output shift register (``u_spi_regs/shift_out``, 32 flops) falls on
``spi_sclk``, and in test mode on the falling edge of ``shift_clk2``. A
falling-edge flop after a rising-edge flop or after the scan input would take
the bit that was launched in the same shift cycle, and the chain would come
out one flop short. It also could not meet the tester's input timing, since the
scan inputs change 18.5 ns into the 46.296 ns shift period and the falling edge
comes 5.787 ns after the rising one.

A ``sg13g2_dllrq_1`` latch (``scan_lockup_<c>``, RESET_B on a ``sg13g2_tiehi``)
therefore stands in front of the first falling-edge flop. Its GATE_N is the
uninverted SPI clock, so it is open while the shift clock is low and holds the
previous bit across the high phase. The latch follows the hold delay cells
of its chain and precedes the first falling-edge flop. From the last
falling-edge flop to the next rising-edge flop no latch is needed, because the
bit waits half a shift period.

Chain ends
----------

The crossing check allows a synchronizer's first stage no load but the next
stage, so no chain ends on one. The stitch marks as unfit to end a chain:

- every flop whose D input is reached through logic from a register or input
  of another clock, or is constant (the first stage of ``rst_sync``);
- every flop whose D comes straight from such a flop;
- every flop whose Q reaches a pad through at most one cell, since the scan
  output would then also see it in function.

The last flop of each chain is the last fit flop on the group clock in its
order, moved to the end where needed. Flops of the first two kinds may sit anywhere inside a
chain, with one exception: a first stage of the first kind whose Q drives
the D input of one chain flop and nothing else (a synchronizer's first
stage) is moved directly ahead of that second stage, within its group and
only among flops on the group clock. Its scan output then goes to the flop
that its data output already feeds. In mode capture the scan enable is
timed, so the crossing check counts the next flop's SCD pin as a load of
the first stage; with the serpentine order, ``u_jtag_tap/u_start_sync``
had its second stage ahead of its first and failed that check (run of commit
b29d312). The stitch log lists each move (six in the flow run of the
commit that added the rule).

Chain list
----------

``scan_chains.txt`` has a first line that names its generator, then one block
for each chain: a line ``chain <c> group <g> length <n>`` and the chain's flops,
indented, from the scan input to the scan output. ``scripts/scan_sim/run.sh``
and ``make scan-sim`` read it.

Current chains
--------------

The lengths follow from the group sizes, since a chain never leaves its group.
The figures below are from the stitch of the flow run of commit 23f9a7e
(5,672 scan flops in groups of 1,403, 1,426, 1,423 and 1,420, 1.64% apart).

======= ====== ======== ============ =========================================
chain   group  flops    wire (um)    last flop
======= ====== ======== ============ =========================================
0       0      701      16,943       ``u_ifft/u_engine/gather_im[1][91]``
1       0      702      34,145       ``u_ifft/u_engine/gather_im[0][91]``
2       1      713      34,475       ``u_ifft/u_fft_mem2/bist_dout[46]``
3       1      713      28,744       ``u_cell_ilv/u_ci_mem1/bist_dout[62]``
4       2      711      26,130       ``u_ifft/u_engine/u_kernel/d_im_q1[3]``
5       2      712      31,024       ``u_upconv/u_mult_i/low_product[22]``
6       3      710      31,121       ``u_upconv/u_mult_q/product[24]``
7       3      710      25,877       ``u_upconv/u_mult_q/high_product[25]``
======= ====== ======== ============ =========================================

Chain 3 holds the stream interface's flops on ``strm_clk`` and chain 5 the
SPI registers, with the 32 falling-edge flops behind ``scan_lockup_5``. Wire
is the Manhattan length from the scan-input pad through the flops to the
scan-output pad, before routing. The longest chain is 1.7% longer than the
shortest, within the 5% that the specification allows, and ``make measure``
holds the groups to 2%.

Resets in test mode
-------------------

In test mode every reset synchronizer is bypassed and ``rst_n`` reaches the
registers' reset pins directly. The tester holds ``rst_n`` high through shift
and capture and changes it only while the clocks are stopped.

Checks
------

==================== ==========================================================
command              checks
==================== ==========================================================
``make scan-sim``    shifts a random pattern through every chain in shift mode
                     on the staggered group clocks and compares each scan
                     output with its input delayed by the listed length
``make measure``     counts chains and ports from the layout, the balance, open
                     scan pins, chains without a port and clocks mixed in a
                     chain
``make port-timing`` times the scan enable in mode capture at both corners
                     (and the SPI and TAP ports in mode func) and fails on a
                     negative slack or a pin that ``strm_valid`` does not reach
==================== ==========================================================

``make scan-sim`` takes ``DATABASE`` and ``SCAN_CHAINS`` on the make command
line, and ``make measure`` and ``make port-timing`` take ``DATABASE``.
