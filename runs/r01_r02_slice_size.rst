Slice size and TAPS
===================

Runs r01 and r02 took walnut_slice through synthesis and placement to count
its cells and to choose TAPS, the parameter that moves the size most.

Run r01 used the first slice RTL, with TAPS = 3 and the products written as
plain ``*``. Synthesis gave 69,815 cells, 2.4 times the planned 29,000, and
the placed worst path was in the FFE products::

    Startpoint: lane[0].ffe_symbols[45]_reg
    Endpoint: lane[0].u_ffe.filter_sum[1].part_sum[1].chain[1].term[15]_reg
        24   39.8   44.3   33.8  134.5 v place29787/Y (BUFx10_ASAP7_75t_L)
        19   24.3   56.1  115.1  249.6 v place29784/Y (BUFx5_ASAP7_75t_L)
                                 -93.3   slack (VIOLATED)

Each sample bit feeds every tap of both lanes, so 250 ps went to its buffer
tree before any logic. The multipliers were then rewritten as radix-4 Booth
products that share one recoding per sample, which cut the count at TAPS = 3
to 59,931 in a quick count. Both counts are far from 29,000, and a third of the
FFE and of the gradient products goes with the third tap, so TAPS = 2 comes
nearest the plan. The reference model locks and decodes without errors with
two taps on every case, so TAPS was set to 2 (commit 13a8938).

============ ===== ============ ========== =================
run          TAPS  cells        WNS (ps)   TNS (ps)
============ ===== ============ ========== =================
r01          3     69,815       -93.3      -14,032
r02          2     45,374       -98.1      -9,521
============ ===== ============ ========== =================

Run r02 placed the Booth-coded slice with TAPS = 2 at 62% utilization on a
160.3 by 69.1 um outline. Its worst path is still in the FFE, now from the
Booth recode registers (about 16 loads each) through about 20 logic levels,
and ends in a ripple carry chain::

    Startpoint: lane[0].u_ffe.tap_product[0].filter_product[0].u_im_re.recode[0].high_reg
    Endpoint: lane[0].u_ffe.filter_sum[0].part_sum[0].chain[0].term[15]_reg
                                 -98.1   slack (VIOLATED)

The carry chains are the synthesis default, a ripple of MAJ cells. Fast
adders and timing repair after placement come next.

Not checked in these runs: hold, routing, and any corner but SS. The planned
size of 29,000 cells is missed by 56% even with two taps, and the design was
neither padded nor cut to meet it.
