.. written by scripts/eco_patch.py (step place) in the release 1.3-M1 run, copied from build/hash_metal/eco/spares.rst

Spare cells of the change
=========================

The change takes 76 spare cells. Each place is the cell's centre in um, and each connection gives a pin and the net that it joins.

.. list-table::
   :header-rows: 1

   * - spare
     - cell
     - place
     - role
     - connections
   * - spare_south_4_flop_lite_clk
     - SDFHx1_ASAP7_75t_R
     - 47.01, 3.38
     - register u_axil_slave.response_error$_DFFE_PP_
     - QN eco_response_error_qn, D eco_n60
   * - spare_south_5_flop_lite_clk
     - SDFHx1_ASAP7_75t_R
     - 57.05, 3.11
     - register u_axil_slave.write_whole$_DFFE_PP_
     - QN eco_write_whole_qn, D eco_n61
   * - spare_south_4_9
     - BUFx4_ASAP7_75t_L
     - 46.03, 2.02
     - load of port s_axil_wstrb[0]
     - A s_axil_wstrb[0], Y eco_s_axil_wstrb_0_in
   * - spare_south_4_12
     - BUFx4_ASAP7_75t_L
     - 46.03, 3.38
     - load of port s_axil_wstrb[1]
     - A s_axil_wstrb[1], Y eco_s_axil_wstrb_1_in
   * - spare_south_5_9
     - BUFx4_ASAP7_75t_L
     - 56.19, 2.02
     - load of port s_axil_wstrb[2]
     - A s_axil_wstrb[2], Y eco_s_axil_wstrb_2_in
   * - spare_south_5_12
     - BUFx4_ASAP7_75t_L
     - 55.92, 2.57
     - load of port s_axil_wstrb[3]
     - A s_axil_wstrb[3], Y eco_s_axil_wstrb_3_in
   * - spare_south_3_9
     - BUFx4_ASAP7_75t_L
     - 35.94, 2.02
     - driver of port s_axil_bresp[1]
     - A eco_n57, Y s_axil_bresp[1]
   * - spare_south_8_9
     - BUFx4_ASAP7_75t_L
     - 85.56, 2.29
     - driver of port s_axil_rresp[1]
     - A eco_n57, Y s_axil_rresp[1]
   * - spare_south_5_6
     - AOI21x1_ASAP7_75t_L
     - 56.32, 2.29
     - cone gate _086_
     - A1 _17430_, A2 _11271_, B _41500_, Y eco_n28
   * - spare_south_6_0
     - INVx1_ASAP7_75t_L
     - 65.48, 2.57
     - cone gate _107_
     - A eco_response_error_qn, Y eco_n57
   * - spare_south_6_2
     - NAND2x1_ASAP7_75t_L
     - 65.56, 2.29
     - cone gate _112_
     - A _08850_, B _11271_, Y eco_n52
   * - spare_south_5_1
     - INVx1_ASAP7_75t_L
     - 56.03, 2.29
     - cone gate _093_
     - A _11271_, Y eco_n35
   * - spare_south_5_5
     - NOR2x1_ASAP7_75t_L
     - 55.89, 2.83
     - cone gate _094_
     - A eco_response_error_qn, B eco_n35, Y eco_n36
   * - spare_south_5_2
     - NAND2x1_ASAP7_75t_L
     - 55.89, 3.11
     - cone gate _108_
     - A eco_n36, B _17430_, Y eco_n49
   * - spare_south_6_6
     - AOI21x1_ASAP7_75t_L
     - 66.37, 3.38
     - cone gate _117_
     - A1 eco_n54, A2 eco_n55, B eco_n35, Y eco_n58
   * - spare_south_6_3
     - NAND2x1_ASAP7_75t_L
     - 65.88, 2.29
     - cone gate _058_
     - A _01041_, B net4249, Y eco_n0
   * - spare_south_2_4
     - NOR2x1_ASAP7_75t_L
     - 25.54, 2.83
     - cone gate _059_
     - A _17456_, B _17459_, Y eco_n1
   * - spare_south_2_5
     - NOR2x1_ASAP7_75t_L
     - 25.87, 2.83
     - cone gate _062_
     - A _17465_, B _17468_, Y eco_n4
   * - spare_south_6_4
     - NOR2x1_ASAP7_75t_L
     - 65.23, 3.11
     - cone gate _064_
     - A _17449_, B _17452_, Y eco_n6
   * - spare_0_2_6
     - AOI21x1_ASAP7_75t_L
     - 64.91, 12.55
     - cone gate _082_
     - A1 _01034_, A2 eco_n8, B _17452_, Y eco_n24
   * - spare_south_6_7
     - OAI21x1_ASAP7_75t_L
     - 66.26, 2.29
     - cone gate _084_
     - A1 _01035_, A2 _17449_, B eco_n25, Y eco_n26
   * - spare_south_7_6
     - AOI21x1_ASAP7_75t_L
     - 75.92, 2.57
     - cone gate _083_
     - A1 eco_n14, A2 eco_n6, B eco_n24, Y eco_n25
   * - spare_south_7_2
     - NAND2x1_ASAP7_75t_L
     - 75.55, 2.57
     - cone gate _066_
     - A eco_n7, B eco_n6, Y eco_n8
   * - spare_south_6_5
     - NOR2x1_ASAP7_75t_L
     - 65.88, 3.11
     - cone gate _065_
     - A _17437_, B _17434_, Y eco_n7
   * - spare_0_2_5
     - NOR2x1_ASAP7_75t_L
     - 64.53, 12.55
     - cone gate _078_
     - A eco_n8, B _17431_, Y eco_n20
   * - spare_south_5_3
     - NAND2x1_ASAP7_75t_L
     - 55.57, 2.83
     - cone gate _067_
     - A eco_cut_46_delay0, B eco_cut_49_delay0, Y eco_n9
   * - spare_south_4_3
     - NAND2x1_ASAP7_75t_L
     - 45.68, 2.57
     - cone gate _068_
     - A eco_cut_48_delay0, B _18451_, Y eco_n10
   * - spare_south_4_4
     - NOR2x1_ASAP7_75t_L
     - 46.01, 2.57
     - cone gate _069_
     - A eco_n9, B eco_n10, Y eco_n11
   * - spare_south_4_2
     - NAND2x1_ASAP7_75t_L
     - 45.85, 3.11
     - cone gate _070_
     - A eco_n11, B eco_cut_47_delay0, Y eco_n12
   * - spare_south_5_7
     - OAI21x1_ASAP7_75t_L
     - 56.32, 2.57
     - cone gate _119_
     - A1 eco_n56, A2 eco_state_51_delay0, B eco_n12, Y eco_n61
   * - spare_south_4_5
     - NOR2x1_ASAP7_75t_L
     - 46.01, 2.83
     - cone gate _104_
     - A _17472_, B eco_state_51_delay0, Y eco_n46
   * - spare_south_5_4
     - NOR2x1_ASAP7_75t_L
     - 56.21, 3.11
     - cone gate _071_
     - A _17464_, B _17446_, Y eco_n13
   * - spare_south_6_1
     - INVx1_ASAP7_75t_L
     - 65.64, 2.57
     - cone gate _072_
     - A _17440_, Y eco_n14
   * - spare_south_7_3
     - NAND2x1_ASAP7_75t_L
     - 75.76, 2.29
     - cone gate _079_
     - A eco_n14, B eco_n20, Y eco_n21
   * - spare_0_2_4
     - NOR2x1_ASAP7_75t_L
     - 64.96, 13.37
     - cone gate _074_
     - A _17458_, B _17455_, Y eco_n16
   * - spare_south_8_6
     - AOI21x1_ASAP7_75t_L
     - 85.97, 2.29
     - cone gate _080_
     - A1 _17443_, A2 eco_n21, B eco_n19, Y eco_n22
   * - spare_south_9_6
     - AOI21x1_ASAP7_75t_L
     - 94.72, 2.29
     - cone gate _085_
     - A1 eco_n22, A2 eco_n26, B _17467_, Y eco_n27
   * - spare_south_7_7
     - OAI21x1_ASAP7_75t_L
     - 76.36, 2.57
     - cone gate _087_
     - A1 eco_n27, A2 eco_n0, B eco_n28, Y eco_n29
   * - spare_south_4_7
     - OAI21x1_ASAP7_75t_L
     - 46.39, 2.57
     - cone gate _109_
     - A1 eco_n29, A2 eco_n48, B eco_n49, Y eco_n60
   * - spare_south_7_5
     - NOR2x1_ASAP7_75t_L
     - 75.76, 2.83
     - cone gate _106_
     - A net4249, B eco_n47, Y eco_n48
   * - spare_0_2_3
     - NAND2x1_ASAP7_75t_L
     - 64.53, 13.10
     - cone gate _116_
     - A net9228, B eco_n47, Y eco_n55
   * - spare_0_2_2
     - NAND2x1_ASAP7_75t_L
     - 64.64, 13.37
     - cone gate _105_
     - A eco_n46, B eco_n45, Y eco_n47
   * - spare_south_8_2
     - NAND2x1_ASAP7_75t_L
     - 85.64, 2.57
     - cone gate _077_
     - A eco_n18, B eco_n13, Y eco_n19
   * - spare_south_7_4
     - NOR2x1_ASAP7_75t_L
     - 76.19, 2.83
     - cone gate _076_
     - A _17461_, B eco_n17, Y eco_n18
   * - spare_south_7_1
     - INVx1_ASAP7_75t_L
     - 75.41, 3.11
     - cone gate _075_
     - A eco_n16, Y eco_n17
   * - spare_south_8_3
     - NAND2x1_ASAP7_75t_L
     - 85.37, 3.11
     - cone gate _081_
     - A net1240, B _16508_, Y eco_n23
   * - spare_south_8_4
     - NOR2x1_ASAP7_75t_L
     - 85.81, 2.83
     - cone gate _110_
     - A _16508_, B _17428_, Y eco_n50
   * - spare_south_10_6
     - AOI21x1_ASAP7_75t_L
     - 96.93, 2.57
     - cone gate _113_
     - A1 eco_n50, A2 eco_n51, B eco_n52, Y eco_n59
   * - spare_south_7_0
     - INVx1_ASAP7_75t_L
     - 75.30, 2.83
     - cone gate _111_
     - A eco_n48, Y eco_n51
   * - spare_south_8_5
     - NOR2x1_ASAP7_75t_L
     - 86.13, 2.83
     - cone gate _114_
     - A eco_n23, B _08850_, Y eco_n53
   * - spare_south_4_6
     - AOI21x1_ASAP7_75t_L
     - 46.33, 2.29
     - cone gate _115_
     - A1 _17419_, A2 eco_n30, B eco_n53, Y eco_n54
   * - spare_south_4_1
     - INVx1_ASAP7_75t_L
     - 45.55, 2.83
     - cone gate _088_
     - A eco_cut_45_delay0, Y eco_n30
   * - spare_south_1_4
     - NOR2x1_ASAP7_75t_L
     - 16.15, 2.57
     - cone gate _089_
     - A _17450_, B _17453_, Y eco_n31
   * - spare_south_1_5
     - NOR2x1_ASAP7_75t_L
     - 16.36, 2.83
     - cone gate _092_
     - A _17450_, B _01021_, Y eco_n34
   * - spare_south_1_7
     - OAI21x1_ASAP7_75t_L
     - 16.52, 3.11
     - cone gate _097_
     - A1 _17453_, A2 _01020_, B eco_n38, Y eco_n39
   * - spare_south_1_6
     - AOI21x1_ASAP7_75t_L
     - 16.52, 2.57
     - cone gate _096_
     - A1 eco_n31, A2 eco_n37, B eco_n34, Y eco_n38
   * - spare_south_3_4
     - NOR2x1_ASAP7_75t_L
     - 35.69, 2.29
     - cone gate _090_
     - A _17438_, B _17435_, Y eco_n32
   * - spare_south_2_2
     - NAND2x1_ASAP7_75t_L
     - 25.54, 2.29
     - cone gate _095_
     - A _17441_, B eco_n33, Y eco_n37
   * - spare_south_3_5
     - NOR2x1_ASAP7_75t_L
     - 36.23, 2.57
     - cone gate _099_
     - A _17432_, B _17441_, Y eco_n41
   * - spare_south_2_3
     - NAND2x1_ASAP7_75t_L
     - 25.87, 2.29
     - cone gate _100_
     - A eco_n41, B eco_n31, Y eco_n42
   * - spare_south_2_7
     - OAI21x1_ASAP7_75t_L
     - 26.24, 2.57
     - cone gate _101_
     - A1 eco_n33, A2 eco_n42, B _17444_, Y eco_n43
   * - spare_south_2_1
     - INVx1_ASAP7_75t_L
     - 25.08, 2.83
     - cone gate _091_
     - A eco_n32, Y eco_n33
   * - spare_0_1_7
     - OAI21x1_ASAP7_75t_L
     - 39.53, 13.10
     - cone gate _103_
     - A1 eco_n40, A2 eco_n44, B _01026_, Y eco_n45
   * - spare_south_2_0
     - INVx1_ASAP7_75t_L
     - 24.92, 2.83
     - cone gate _098_
     - A eco_n39, Y eco_n40
   * - spare_south_3_3
     - NAND2x1_ASAP7_75t_L
     - 35.96, 2.83
     - cone gate _102_
     - A eco_n15, B eco_n43, Y eco_n44
   * - spare_0_1_5
     - NOR2x1_ASAP7_75t_L
     - 39.47, 12.82
     - cone gate _073_
     - A eco_n5, B _17447_, Y eco_n15
   * - spare_south_3_2
     - NAND2x1_ASAP7_75t_L
     - 35.91, 2.57
     - cone gate _063_
     - A eco_n3, B eco_n4, Y eco_n5
   * - spare_0_1_4
     - NOR2x1_ASAP7_75t_L
     - 39.37, 13.37
     - cone gate _061_
     - A eco_n2, B _17462_, Y eco_n3
   * - spare_south_3_1
     - INVx1_ASAP7_75t_L
     - 35.51, 2.83
     - cone gate _060_
     - A eco_n1, Y eco_n2
   * - spare_south_4_0
     - INVx1_ASAP7_75t_L
     - 45.39, 2.83
     - cone gate _118_
     - A _18452_, Y eco_n56
   * - spare_south_4_13
     - HB1xp67_ASAP7_75t_R
     - 45.74, 2.83
     - hold delay on port_net12090
     - A port_net12090, Y eco_cut_45_delay0
   * - spare_south_5_10
     - HB1xp67_ASAP7_75t_R
     - 55.40, 2.57
     - hold delay on s_axil_wstrb[0]
     - A eco_s_axil_wstrb_0_in, Y eco_cut_46_delay0
   * - spare_south_4_11
     - HB3xp67_ASAP7_75t_R
     - 45.95, 2.29
     - hold delay on s_axil_wstrb[1]
     - A eco_s_axil_wstrb_1_in, Y eco_cut_47_delay0
   * - spare_south_5_13
     - HB1xp67_ASAP7_75t_R
     - 55.62, 2.57
     - hold delay on s_axil_wstrb[2]
     - A eco_s_axil_wstrb_2_in, Y eco_cut_48_delay0
   * - spare_south_6_10
     - HB1xp67_ASAP7_75t_R
     - 65.83, 2.57
     - hold delay on s_axil_wstrb[3]
     - A eco_s_axil_wstrb_3_in, Y eco_cut_49_delay0
   * - spare_south_4_10
     - HB1xp67_ASAP7_75t_R
     - 45.63, 3.38
     - hold delay on the output of u_axil_slave.write_whole$_DFFE_PP_
     - A eco_write_whole_qn, Y eco_state_51_delay0

Existing pins
-------------

* ``_74838_/Y`` is disconnected.
* ``_74840_/Y`` is disconnected.
* ``u_axil_slave.bvalid$_DFFE_PP_/D`` moves to ``eco_n58``.
* ``u_axil_slave.req$_DFFE_PP_/D`` moves to ``eco_n59``.

Revision bits
-------------

The loads of bit 0 move from ``u_csr.u_revision.g_bit[0].u_low`` to ``u_csr.u_revision.g_bit[0].u_high``.
