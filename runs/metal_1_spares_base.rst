.. written by scripts/eco_patch.py (step place) in the release 1.3-M1 run, copied from build/metal/eco/spares.rst

Spare cells of the change
=========================

The change takes 72 spare cells. Each place is the cell's centre in um, and each connection gives a pin and the net that it joins.

.. list-table::
   :header-rows: 1

   * - spare
     - cell
     - place
     - role
     - connections
   * - spare_south_3_flop_lite_clk
     - SDFHx1_ASAP7_75t_R
     - 37.07, 2.83
     - register u_axil_slave.response_error$_DFFE_PP_
     - QN eco_response_error_qn, D eco_n59
   * - spare_south_4_flop_lite_clk
     - SDFHx1_ASAP7_75t_R
     - 46.95, 3.11
     - register u_axil_slave.write_whole$_DFFE_PP_
     - QN eco_write_whole_qn, D eco_n60
   * - spare_south_4_12
     - BUFx4_ASAP7_75t_L
     - 45.71, 2.57
     - load of port s_axil_wstrb[0]
     - A s_axil_wstrb[0], Y eco_s_axil_wstrb_0_in
   * - spare_south_4_9
     - BUFx4_ASAP7_75t_L
     - 46.09, 3.11
     - load of port s_axil_wstrb[1]
     - A s_axil_wstrb[1], Y eco_s_axil_wstrb_1_in
   * - spare_south_3_12
     - BUFx4_ASAP7_75t_L
     - 36.85, 2.29
     - load of port s_axil_wstrb[2]
     - A s_axil_wstrb[2], Y eco_s_axil_wstrb_2_in
   * - spare_south_5_9
     - BUFx4_ASAP7_75t_L
     - 55.81, 3.38
     - load of port s_axil_wstrb[3]
     - A s_axil_wstrb[3], Y eco_s_axil_wstrb_3_in
   * - spare_south_5_12
     - BUFx4_ASAP7_75t_L
     - 56.19, 3.38
     - driver of port s_axil_bresp[1]
     - A eco_n56, Y s_axil_bresp[1]
   * - spare_south_8_9
     - BUFx4_ASAP7_75t_L
     - 85.89, 2.29
     - driver of port s_axil_rresp[1]
     - A eco_n56, Y s_axil_rresp[1]
   * - spare_south_5_1
     - INVx1_ASAP7_75t_L
     - 55.86, 2.83
     - cone gate _058_
     - A eco_response_error_qn, Y eco_n56
   * - spare_south_5_6
     - AOI21x1_ASAP7_75t_L
     - 56.16, 2.83
     - cone gate _105_
     - A1 eco_n56, A2 _17178_, B eco_n46, Y eco_n47
   * - spare_south_5_4
     - NOR2x1_ASAP7_75t_L
     - 56.00, 2.57
     - cone gate _061_
     - A _17217_, B _17214_, Y eco_n3
   * - spare_south_1_4
     - NOR2x1_ASAP7_75t_L
     - 16.15, 2.83
     - cone gate _064_
     - A _17209_, B _17212_, Y eco_n6
   * - spare_south_1_5
     - NOR2x1_ASAP7_75t_L
     - 16.31, 3.11
     - cone gate _067_
     - A _17200_, B _17218_, Y eco_n9
   * - spare_south_4_4
     - NOR2x1_ASAP7_75t_L
     - 45.74, 3.11
     - cone gate _071_
     - A _01003_, B _17202_, Y eco_n13
   * - spare_south_4_5
     - NOR2x1_ASAP7_75t_L
     - 45.36, 2.57
     - cone gate _088_
     - A _17202_, B _17205_, Y eco_n30
   * - spare_south_4_6
     - AOI21x1_ASAP7_75t_L
     - 46.12, 2.57
     - cone gate _075_
     - A1 _17205_, A2 eco_n14, B _17211_, Y eco_n17
   * - spare_south_4_1
     - INVx1_ASAP7_75t_L
     - 45.50, 2.83
     - cone gate _072_
     - A eco_n13, Y eco_n14
   * - spare_south_4_3
     - NAND2x1_ASAP7_75t_L
     - 45.74, 2.29
     - cone gate _095_
     - A eco_n14, B _01002_, Y eco_n37
   * - spare_south_1_7
     - OAI21x1_ASAP7_75t_L
     - 16.52, 2.83
     - cone gate _074_
     - A1 _17191_, A2 _17186_, B eco_n15, Y eco_n16
   * - spare_south_1_6
     - AOI21x1_ASAP7_75t_L
     - 16.15, 2.57
     - cone gate _073_
     - A1 eco_n11, A2 eco_n12, B _17203_, Y eco_n15
   * - spare_south_2_5
     - NOR2x1_ASAP7_75t_L
     - 26.08, 2.57
     - cone gate _076_
     - A _17181_, B _17203_, Y eco_n18
   * - spare_south_2_4
     - NOR2x1_ASAP7_75t_L
     - 25.87, 2.83
     - cone gate _082_
     - A _17203_, B eco_n23, Y eco_n24
   * - spare_south_1_3
     - NAND2x1_ASAP7_75t_L
     - 15.98, 3.11
     - cone gate _081_
     - A _17206_, B eco_n11, Y eco_n23
   * - spare_south_1_1
     - INVx1_ASAP7_75t_L
     - 15.47, 2.83
     - cone gate _069_
     - A _17197_, Y eco_n11
   * - spare_south_0_6
     - AOI21x1_ASAP7_75t_L
     - 6.59, 2.83
     - cone gate _080_
     - A1 _17197_, A2 eco_n19, B _17206_, Y eco_n22
   * - spare_south_1_2
     - NAND2x1_ASAP7_75t_L
     - 15.88, 3.38
     - cone gate _077_
     - A eco_n12, B eco_n18, Y eco_n19
   * - spare_south_1_0
     - INVx1_ASAP7_75t_L
     - 15.31, 2.83
     - cone gate _070_
     - A _17194_, Y eco_n12
   * - spare_south_2_6
     - AOI21x1_ASAP7_75t_L
     - 26.35, 3.38
     - cone gate _083_
     - A1 eco_n16, A2 eco_n22, B eco_n24, Y eco_n25
   * - spare_south_2_7
     - OAI21x1_ASAP7_75t_L
     - 26.35, 2.83
     - cone gate _084_
     - A1 eco_n10, A2 eco_n25, B _00994_, Y eco_n26
   * - spare_south_2_2
     - NAND2x1_ASAP7_75t_L
     - 25.87, 3.38
     - cone gate _068_
     - A eco_n9, B eco_n8, Y eco_n10
   * - spare_south_3_5
     - NOR2x1_ASAP7_75t_L
     - 36.02, 2.57
     - cone gate _066_
     - A _17215_, B eco_n7, Y eco_n8
   * - spare_south_2_3
     - NAND2x1_ASAP7_75t_L
     - 25.87, 2.29
     - cone gate _065_
     - A eco_n6, B eco_n2, Y eco_n7
   * - spare_south_2_0
     - INVx1_ASAP7_75t_L
     - 25.25, 2.57
     - cone gate _060_
     - A _17221_, Y eco_n2
   * - spare_south_3_4
     - NOR2x1_ASAP7_75t_L
     - 36.13, 2.29
     - cone gate _085_
     - A eco_state_50_delay0, B _17225_, Y eco_n27
   * - spare_south_4_7
     - OAI21x1_ASAP7_75t_L
     - 46.55, 2.57
     - cone gate _116_
     - A1 eco_n1, A2 eco_state_50_delay0, B eco_n55, Y eco_n60
   * - spare_south_4_0
     - INVx1_ASAP7_75t_L
     - 45.50, 2.29
     - cone gate _059_
     - A eco_cut_39_delay0, Y eco_n1
   * - spare_south_3_2
     - NAND2x1_ASAP7_75t_L
     - 35.80, 2.29
     - cone gate _086_
     - A eco_n27, B eco_n26, Y eco_n28
   * - spare_south_5_7
     - OAI21x1_ASAP7_75t_L
     - 56.05, 3.11
     - cone gate _100_
     - A1 net3801, A2 eco_n28, B net3977, Y eco_n42
   * - spare_south_5_5
     - NOR2x1_ASAP7_75t_L
     - 56.32, 2.57
     - cone gate _087_
     - A net3801, B eco_n28, Y eco_n29
   * - spare_south_4_2
     - NAND2x1_ASAP7_75t_L
     - 45.95, 2.83
     - cone gate _110_
     - A _17182_, B eco_n28, Y eco_n51
   * - spare_0_1_4
     - NOR2x1_ASAP7_75t_L
     - 39.47, 13.10
     - cone gate _103_
     - A _17224_, B _17182_, Y eco_n45
   * - spare_0_1_6
     - AOI21x1_ASAP7_75t_L
     - 39.31, 12.82
     - cone gate _104_
     - A1 eco_n45, A2 eco_n44, B eco_n42, Y eco_n46
   * - spare_south_6_5
     - NOR2x1_ASAP7_75t_L
     - 66.20, 2.57
     - cone gate _089_
     - A _17180_, B _17193_, Y eco_n31
   * - spare_south_5_2
     - NAND2x1_ASAP7_75t_L
     - 55.73, 2.29
     - cone gate _091_
     - A _17177_, B _08817_, Y eco_n33
   * - spare_south_6_4
     - NOR2x1_ASAP7_75t_L
     - 65.72, 3.11
     - cone gate _092_
     - A _17190_, B _17185_, Y eco_n34
   * - spare_south_5_3
     - NAND2x1_ASAP7_75t_L
     - 56.05, 2.29
     - cone gate _093_
     - A eco_n34, B eco_n30, Y eco_n35
   * - spare_south_6_3
     - NAND2x1_ASAP7_75t_L
     - 65.88, 2.57
     - cone gate _094_
     - A _17193_, B eco_n35, Y eco_n36
   * - spare_south_6_6
     - AOI21x1_ASAP7_75t_L
     - 65.77, 2.83
     - cone gate _096_
     - A1 eco_n30, A2 eco_n36, B eco_n37, Y eco_n38
   * - spare_south_6_7
     - OAI21x1_ASAP7_75t_L
     - 66.20, 2.83
     - cone gate _097_
     - A1 eco_n35, A2 eco_n32, B _17196_, Y eco_n39
   * - spare_south_3_7
     - OAI21x1_ASAP7_75t_L
     - 36.83, 2.57
     - cone gate _102_
     - A1 eco_n38, A2 eco_n43, B _01008_, Y eco_n44
   * - spare_south_6_0
     - INVx1_ASAP7_75t_L
     - 65.53, 2.29
     - cone gate _090_
     - A eco_n31, Y eco_n32
   * - spare_0_2_7
     - OAI21x1_ASAP7_75t_L
     - 64.85, 13.10
     - cone gate _099_
     - A1 eco_n29, A2 eco_n33, B eco_n40, Y eco_n41
   * - spare_0_2_4
     - NOR2x1_ASAP7_75t_L
     - 64.96, 12.82
     - cone gate _117_
     - A _16273_, B eco_n41, Y eco_n58
   * - spare_0_2_2
     - NAND2x1_ASAP7_75t_L
     - 64.31, 12.82
     - cone gate _107_
     - A _11243_, B _16273_, Y eco_n48
   * - spare_south_5_0
     - INVx1_ASAP7_75t_L
     - 55.70, 2.83
     - cone gate _098_
     - A _40207_, Y eco_n40
   * - spare_south_6_2
     - NAND2x1_ASAP7_75t_L
     - 65.39, 3.11
     - cone gate _101_
     - A eco_n21, B eco_n39, Y eco_n43
   * - spare_0_2_5
     - NOR2x1_ASAP7_75t_L
     - 64.64, 13.37
     - cone gate _079_
     - A eco_n20, B _17208_, Y eco_n21
   * - spare_0_2_3
     - NAND2x1_ASAP7_75t_L
     - 64.64, 12.82
     - cone gate _078_
     - A eco_n5, B eco_n17, Y eco_n20
   * - spare_south_7_4
     - NOR2x1_ASAP7_75t_L
     - 75.92, 2.57
     - cone gate _063_
     - A _17199_, B eco_n4, Y eco_n5
   * - spare_south_6_1
     - INVx1_ASAP7_75t_L
     - 65.20, 2.57
     - cone gate _062_
     - A eco_n3, Y eco_n4
   * - spare_0_1_5
     - NOR2x1_ASAP7_75t_L
     - 39.58, 13.37
     - cone gate _106_
     - A eco_n0, B eco_n47, Y eco_n59
   * - spare_south_3_6
     - AOI21x1_ASAP7_75t_L
     - 36.40, 2.57
     - cone gate _111_
     - A1 eco_n50, A2 eco_n51, B eco_n0, Y eco_n57
   * - spare_south_3_1
     - INVx1_ASAP7_75t_L
     - 35.88, 3.11
     - cone gate _057_
     - A _40206_, Y eco_n0
   * - spare_0_2_6
     - AOI21x1_ASAP7_75t_L
     - 65.02, 13.37
     - cone gate _109_
     - A1 _16272_, A2 eco_n49, B _40234_, Y eco_n50
   * - spare_0_2_1
     - INVx1_ASAP7_75t_L
     - 64.56, 13.10
     - cone gate _108_
     - A eco_n48, Y eco_n49
   * - spare_south_3_3
     - NAND2x1_ASAP7_75t_L
     - 35.91, 2.83
     - cone gate _112_
     - A eco_s_axil_wstrb_0_in, B eco_s_axil_wstrb_2_in, Y eco_n52
   * - spare_0_1_2
     - NAND2x1_ASAP7_75t_L
     - 39.37, 12.55
     - cone gate _113_
     - A eco_s_axil_wstrb_3_in, B eco_s_axil_wstrb_1_in, Y eco_n53
   * - spare_0_0_4
     - NOR2x1_ASAP7_75t_L
     - 14.04, 13.37
     - cone gate _114_
     - A eco_n52, B eco_n53, Y eco_n54
   * - spare_0_1_3
     - NAND2x1_ASAP7_75t_L
     - 39.26, 13.37
     - cone gate _115_
     - A eco_cut_38_delay0, B eco_n54, Y eco_n55
   * - spare_0_1_10
     - HB1xp67_ASAP7_75t_R
     - 38.99, 12.82
     - hold delay on _18169_
     - A _18169_, Y eco_cut_38_delay0
   * - spare_south_4_13
     - HB1xp67_ASAP7_75t_R
     - 45.09, 2.57
     - hold delay on net2338
     - A net2338, Y eco_cut_39_delay0
   * - spare_south_4_10
     - HB1xp67_ASAP7_75t_R
     - 45.68, 2.83
     - hold delay on the output of u_axil_slave.write_whole$_DFFE_PP_
     - A eco_write_whole_qn, Y eco_state_50_delay0

Existing pins
-------------

* ``_72807_/Y`` is disconnected.
* ``_72809_/Y`` is disconnected.
* ``u_axil_slave.bvalid$_DFFE_PP_/D`` moves to ``eco_n57``.
* ``u_axil_slave.req$_DFFE_PP_/D`` moves to ``eco_n58``.

Revision bits
-------------

The loads of bit 0 move from ``u_csr.u_revision.g_bit[0].u_low`` to ``u_csr.u_revision.g_bit[0].u_high``.
