Scan polarity from the stitch record
====================================

The scan flush (``tests/scan/run.sh``, ``make scan-slice`` and ``make
scan-top``) took each chain's expected polarity from a trace of the netlist
under test, so a chain whose inversion had changed consistently in the
netlist still passed. Now the expected length and polarity of every chain come
from the stitch record alone.

- ``flow/scan_stitch.tcl`` writes a fifth field on each ``chain`` line of
  ``scan_chains.txt``: 1 if the chain inverts as stitched, else 0, counting
  one inversion for each flop (the SDFH shifts from SI to QN) and one for the
  inverter it puts at the end of an odd chain; the AND gate at ``scan_out``
  adds none. The header line names the field. The stitching itself is
  unchanged, so every chain reads 0.
- ``tests/scan/chains.py`` reads length and polarity from the record (at the
  top: the top's record for chains 0 to 3, the slice's record for the
  slices' chains). It fails a record with no polarity field, or whose flop
  count differs from the flops it lists, and fails a chain when the shifted
  data's delay or polarity differs from the record, when the netlist's trace
  differs from it in flops or polarity, or when the trace breaks. The trace
  is printed as a diagnostic and never sets the expected value. Each failure
  is named under the table.

The records in ``build/`` (layouts of r07 and r11) were written before the
field. For these runs they were converted into
``build/scan_polarity/records/`` by a one-off OpenROAD script
(``build/scan_polarity/convert.tcl``), which applies the stitch stage's
rule to the database the stitcher wrote (``global_place.odb``): each listed
flop had to be an SDFH with QN alone, with its SI on the previous link, and
``scan_out<i>_inverter`` had to sit between the last flop and the gate. Every
chain has an odd length (1137 in the slice, 705 in the top) and the end
inverter, so all eight read 0. The new record writing was also run on each
level's ``pdn.odb`` in memory (nothing saved): 4 chains of 1137 and 4 of
705, all 0, and with 7 chains at the top (402 and 403 flops) all 0 too.

Runs, commit cc54609 with this change, outputs under
``build/scan_polarity/``:

x02a, failing on a bad netlist
------------------------------

``build/scan_polarity/bad/final.v`` is the slice's final netlist with an
``INVx1`` inserted in front of the SI of ``u_taps.shadow[51]_reg``, the
501st flop of chain 2, so that the chain keeps its 1137 flops and inverts::

    bash tests/scan/run.sh slice --netlist build/scan_polarity/bad/final.v \
        --chains build/scan_polarity/records/walnut_slice.scan_chains.txt --out build/scan_polarity/x02a

    chains: walnut_slice reduced to 5388 of 54424 instances, 0 floating nets in its scan cones
    chains: 4 chains, longest 1137 flops, 2474 shift cycles
    scan: 2474 shift cycles in 14 s
    chain  scan_in      length traced   seen  polarity      traced        seen              X  result
        0  scan_in[0]     1137   1137   1137  non-inverting non-inverting non-inverting     0  PASS
        1  scan_in[1]     1137   1137   1137  non-inverting non-inverting non-inverting     0  PASS
        2  scan_in[2]     1137   1137   1137  non-inverting inverting     inverting         0  FAIL
        3  scan_in[3]     1137   1137   1137  non-inverting non-inverting non-inverting     0  PASS
    chains: chain 2 (scan_in[2], record chain 2): shifted data seen inverting, the record gives non-inverting
    chains: chain 2 (scan_in[2], record chain 2): the netlist traces inverting, the record gives non-inverting
    SCAN FAIL

The check of commit cc54609, given the same netlist, its shift record and
the original record, passed it (chain 2: polarity ``inverting``, seen
``inverting``, PASS; ``SCAN PASS``).

x02b and x02c, passing on the final netlists
--------------------------------------------

The final netlists of r07 and r11 with the converted records::

    bash tests/scan/run.sh slice --chains build/scan_polarity/records/walnut_slice.scan_chains.txt \
        --out build/scan_polarity/x02b
    bash tests/scan/run.sh top --chains build/scan_polarity/records/walnut_rx.scan_chains.txt \
        --slice-chains build/scan_polarity/records/walnut_slice.scan_chains.txt --out build/scan_polarity/x02c

x02b: 4 chains of 1137 flops, each length 1137, traced 1137, seen 1137, and
non-inverting in the record, the trace and the shifted data, 0 unknowns,
``SCAN PASS`` (28 s). x02c: the same for chains 0 to 3 (705 flops) and
chains 4 to 19 (1137 flops), ``SCAN PASS`` (2 min 46 s).

x02d and x02e, the other failures
---------------------------------

x02d: ``run.sh slice`` and ``run.sh top`` on the records in ``build/`` as
they stand (what ``make scan-slice`` and ``make scan-top`` read) fail before
the simulation::

    chains: build/scan_polarity/x02d/inputs/chains.txt: chain 0 has no polarity field (a record written before the stitch stage recorded it)
    expected chains not derived
    SCAN FAIL

x02e: the top's final netlists with a copy of the slice's converted record
in which chain 1 reads 1 fail the four slice copies of that chain, chains 5,
9, 13 and 17, each with ``shifted data seen non-inverting, the record gives
inverting`` and ``the netlist traces non-inverting, the record gives
inverting``; the other 16 chains pass.

So the own checks ``scan_slice`` and ``scan_top`` fail on the current
``build/`` until the stitch stage writes the records again, which means a
rebuild of both levels from global placement.
