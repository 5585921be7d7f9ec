Offset-binary ECO on release 1.0
================================

The ECO adds ``OFFSET_BINARY`` (CTRL bit 1, see the interface chapter) to the
routed database of release 1.0 (commit fa7c56a). Everything of it lives in
``eco/offset_binary/``: the patches of the RTL, model, unit tests and bench,
the Tcl of its layout steps and the comparison of the DAC stage. ``make
eco-final`` applies the patches to a copy in ``build/eco/offset_binary/src``,
synthesizes the patched RTL with the flow's own synthesis (the ECO's
``files.synth``), and runs these steps on release 1.0's ``final.odb``, each
saving its database and rerun only when its inputs' contents change:

============ ==============================================================
step         what it does
============ ==============================================================
``cones``    flattens the resynthesized netlist and writes the fan-in cones of the new register and of ``rd_hold[1]``, whose read-back changes (``cones.py``)
``edit``     adds the new register as a scan flop with the clock leaf, reset and scan enable of CTRL bit 0, copies both cones (47 cells, six of them shared), removes the 10 cells of ``rd_hold[1]``'s old cone that lost their loads, puts one XOR between ``dac_data[15]``'s D net and its D pin, stitches the new flop after CTRL bit 0 on chain 5, buffers start nets that the new cells would load over the fanout limit of 8, and buffers the new long nets with every start cell and net held
``place``    legalizes the new cells with every start cell locked; the fillers are taken out and put back but for those under a new cell
``route``    removes the wires of the nets whose pins changed or that reach a new cell, routes them again (86 nets), and fails on any antenna violation
``final``    writes the database, DEF and netlist; the GDS gets the seal ring and fill as in the flow
============ ==============================================================

``make signoff-eco`` then runs ``signoff/barberry_exc_offset_binary.toml``
(variants func and shift, the locked limits of release 1.0, a ``[frozen]``
table from release 1.0's final database), the power and IR runs and the
project checks on the ECO's database, and ``make eco-dac-stage`` compares the
DAC stage with release 1.0.

What failed on the way
----------------------

Each of these stopped a run of the ECO's steps or of sign-off and was fixed
at its cause before the run recorded below.

- The detailed placer also legalizes unplaced cells, so fillers set aside as
  unplaced were placed again (``DPL-0036``). The fillers are now destroyed
  and made again at their places, but for those under a new cell.
- ``filler_placement`` filled over the fillers put back, since the placer
  had not read the rows again (``DPL-0033`` with every filler overlapping its
  twin). ``check_placement`` now runs first.
- ``set_dont_touch`` is stored in the database, so removing a filler of the
  edited database failed (``ODB-0362``). The edit clears it before writing.
- With the XOR beside the register, the router ran the sum net 730 um on
  Metal2 straight into the XOR's input, a cumulative Metal2 ratio of 275 and
  then 327 against 200. Release 1.0 had reached the register's D pin over a
  hop to Metal3. An antenna diode by the sum's driver did not help, because
  the Metal2 piece at the XOR was joined to the driver only through Metal3;
  a diode at the XOR would have entered the keep-out; routing the net again
  above Metal2 left 49 router violations after six iterations and was
  stopped. The XOR now sits by the sum's driver, outside the keep-out, and
  the long wire ends at the register's D pin as before: 0 antenna
  violations.
- The resizer could not buffer the XOR's output net, whose load, the DAC
  register, is held (``RSZ-3006``). The XOR drives it alone, as the sum's
  driver did.
- Sign-off ``structure`` found six nets with two drivers: a cell shared by
  the two cones was made twice. Each cell is now made once.
- Sign-off ``frozen`` rejected the 75 fillers listed in ``except``, since
  it does not count fillers as placed cells. They were dropped from the list.
- Sign-off ``electrical`` found three pins over the fanout limit of 8 in
  every mode and corner: ``req_addr[0]`` and ``req_addr[1]`` (10 loads with
  the new cones) and the reset buffer of the SPI registers (9). Start nets
  that the new cells load beyond the limit now hand the new loads to a
  buffer of their own. In the next run the reset buffer still drove 9, the
  new buffer taking the place of the new load, so a net whose old loads fill
  it takes the buffer on the net ahead of its own driving buffer (the reset
  and the scan enable of the new register).
