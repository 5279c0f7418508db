Four-state reset check
======================

Run x01 (``tests/xcheck/run.sh``, Icarus) holds both resets for 16 dsp_clk
cycles with the samples and the overlap unknown, releases them, and checks for
200 cycles that no control output of walnut_rx is unknown: ``dec_valid``,
``dec_data``, ``scan_out`` and every AXI output. The three kit cells that the
RTL instantiates are replaced by behavioural models of the project's own.

On the RTL of commit c9c3d76 it passed in 2.4 s::

    XCHECK PASS

To see it fail, a copy of the RTL had the reset of ``axi_bvalid`` removed, so
that it kept its power-up value. The check then failed in every cycle::

    unknown control output in cycle 3: dec_valid 0 axi 0000x0000 scan_out 00000 dec_data 00000000
    XCHECK FAIL: 200 cycles with an unknown control output

A first try, a reset value of X on ``dec_valid``, passed, because that
register takes a known value at the first edge after the reset and the check
only starts 8 cycles later. The check therefore finds registers that keep an
unknown value, not a reset value that the next edge overwrites. It runs in CI on
the RTL. It has not been run on a netlist yet.
