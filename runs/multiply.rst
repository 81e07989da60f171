Multiply stages and the synthesis script
========================================

After the scan enable was fixed, the long paths at placement were the product stages of the
lanes and of the phasor rotator, 30 to 32 cells deep::

    -256.6  30  g_lane[1].u_lane.operand_sample[24]$_DFF_P_/QN  g_lane[1].u_lane.product_qq_high[22]$_DFF_P_/D
    -239.0  28  u_phasor_rotator.phasor_sine[2]$_DFF_P_/QN      u_phasor_rotator.product_is[27]$_DFF_P_/D

Two causes were found. ABC's speed script (the flow's default) stretched every path towards
the longest one, and each product stage held a whole 16x8 or 16x12 array with its carry-propagate
adder. The first fix was ``ABC_AREA = 1`` in ``flow/config.mk``, which placed the same RTL at
-38.9 ps instead of -265 ps. The second was in the RTL: each product stage now ends in carry-save
form (a sum word and a carry word), and the stage after it compresses the terms and adds once.
The phasor gained a stage for rounding, so the decode latency rose from 18 to 19 cycles.

A split into 4-bit chunks was also built and measured. Its 8-term sum stage came out about as
deep as the product stage that it replaced, and it cost 457 more flip-flops, so it was dropped.

=============================  ====================  ====================
Placed slack (ps)              One-stage products    Carry-save products
=============================  ====================  ====================
Lane products                  +44.8                 +92.9
Lane accumulate                +79.7                 +141.0
Phasor products                +13.4                 +206.6
Design, core_clk               +8.4                  -24.9 (reader)
Cells                          49,135                49,671
=============================  ====================  ====================

Both columns use the area script. The worst path of the carry-save run is in the corner-turn
reader (``stage_bank[0]`` to the ``m_axis_tdata`` register, a high-fanout select), which the
clock-tree step's repair is expected to absorb. The lane's rounding stage, unchanged, has
+16.4 ps.

``place-lanes2-area`` in the table of runs placed an intermediate version of the carry-save lane
and gave +26.3 ps, with the worst path in the lane's rounding stage.
