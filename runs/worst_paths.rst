=========================
Worst paths, 1.1 layouts
=========================

Excerpts of the worst setup path at the slow corner and the worst hold
path at the fast corner in the functional mode, from the sign-off runs of
the 1.1 layouts (commit b021083), with the clock tree's buffers left out.
The partition's come from its ``signoff run --record`` (SIGNOFF PASS).

Partition, setup, slow corner
=============================

::

    Startpoint: u_upper/half_sum[42]$_DFF_P_
                (rising edge-triggered flip-flop clocked by clk_eng)
    Endpoint: u_accumulate/acc_carry[2]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk_eng)
    Path Group: clk_eng
    Path Type: max
    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk_eng (rise edge)
                                  0.0000    0.0000   clock source latency
         2  199.1922    0.3114    0.3223    0.3223 ^ clk_eng (in)
         1  152.8642    0.1423    0.2620    1.9460 ^ clock_split_1/X (sg13g2_buf_8)
         1   17.1550    0.0403    0.2156    2.1616 ^ clock_split_1_far/X (sg13g2_buf_8)
         1   18.6844    0.1336    0.2197    2.3813 ^ u_upper/u_sum_gate/u_cell/GCLK (sg13g2_slgcp_1)
                        0.0509    0.0004    3.2829 ^ u_upper/half_sum[42]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
         3  130.9551    0.8310    0.8886    4.1715 ^ u_upper/half_sum[42]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
         2   24.4388    0.4104    0.6021    4.7737 v u_accumulate/_10790_/Y (sg13g2_nand2_1)
         1    5.8315    0.1182    0.2520    5.0257 v u_accumulate/_10791_/Y (sg13g2_nor2b_1)
         2   75.9065    0.9920    0.8359    5.8616 ^ u_accumulate/_10792_/Y (sg13g2_xnor2_1)
         2   26.5574    0.4686    0.6758    6.5373 ^ u_accumulate/_10793_/X (sg13g2_xor2_1)
         1   22.5861    0.3694    0.4115    6.9488 v u_accumulate/_10794_/Y (sg13g2_nand2_1)
         2   18.6393    0.2061    0.2770    7.2258 ^ u_accumulate/_10796_/Y (sg13g2_nand2_1)
         2   11.8268    0.1621    0.2298    7.4556 v u_accumulate/_10805_/Y (sg13g2_a21oi_1)
         1    4.2752    0.0685    0.1009    7.5565 ^ u_accumulate/_10813_/Y (sg13g2_nand2_1)
         2   74.0550    0.4709    0.4701    8.0266 ^ u_accumulate/_10815_/X (sg13g2_and2_1)
         1    5.0262    0.1373    0.2081    8.2348 v u_accumulate/_10823_/Y (sg13g2_nand2_1)
         2    9.1068    0.0653    0.1819    8.4166 v u_accumulate/_10825_/X (sg13g2_and2_1)
         1    2.9194    0.0519    0.0612    8.4779 ^ u_accumulate/_10833_/Y (sg13g2_nand2_1)
         2    8.8141    0.0741    0.1638    8.6416 ^ u_accumulate/_10835_/X (sg13g2_and2_1)
         1    3.5854    0.0612    0.0885    8.7301 v u_accumulate/_10840_/Y (sg13g2_nand2_1)
         2    9.5395    0.0875    0.0929    8.8230 ^ u_accumulate/_10842_/Y (sg13g2_nand2_1)
         2   10.4902    0.1331    0.1637    8.9867 v u_accumulate/_10844_/Y (sg13g2_o21ai_1)
         1    8.1080    0.1780    0.2203    9.2071 ^ u_accumulate/_10846_/Y (sg13g2_o21ai_1)
                        0.1780    0.0005    9.2076 ^ u_accumulate/acc_carry[2]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                            9.2076   data arrival time
                                  7.2720    7.2720   clock clk_eng (rise edge)
                                  0.0000    7.2720   clock source latency
         2  199.1922    0.3114    0.2916    7.5636 ^ clk_eng (in)
         1    9.5627    0.0787    0.1843    9.0238 ^ u_accumulate/u_acc_gate/u_cell/GCLK (sg13g2_slgcp_1)
                        0.0584    0.0014    9.7998 ^ u_accumulate/acc_carry[2]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                 -0.2182    9.5816   clock uncertainty
                                  0.0554    9.6370   clock reconvergence pessimism
                                 -0.3650    9.2720   library setup time
                                            9.2720   data required time
    -------------------------------------------------------------------------------------
                                            9.2720   data required time
                                           -9.2076   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0644   slack (MET)

Partition, hold, fast corner
============================

The hold path is the one whose flow figure differed by 31 ps from
sign-off's in release 1.0. The flow's final stage now reads hold against
sign-off's reference register and gives +0.039 ns for the whole
partition, which is still 22 ps above sign-off's +0.017 ns; the paths of
the two were not compared.

::

    Startpoint: scan_in[1] (input port clocked by clk_eng)
    Endpoint: u_upper/half_sum[210]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk_eng)
    Path Group: clk_eng
    Path Type: min
    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk_eng (rise edge)
                                  0.0000    0.0000   clock source latency
         2  162.4040    0.0740    0.1422    0.1422 ^ clk_eng (in)
         1    9.6976    0.0334    0.0717    0.8229 ^ u_lower/u_sum_gate/u_cell/GCLK (sg13g2_slgcp_1)
                        0.0244    0.0030    1.1230 ^ u_lower/half_sum[232]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                  0.0000    1.1230 v input external delay
         1    3.3708    0.0113    0.0015    1.1245 v scan_in[1] (in)
         1   34.7692    0.0775    0.0820    1.2065 v input8091/X (sg13g2_buf_1)
         1  169.9269    0.0452    0.0781    1.2846 v wire9981/X (sg13g2_buf_8)
                        0.1340    0.0587    1.3434 v u_upper/half_sum[210]$_DFF_P_/SCD (sg13g2_sdfrbpq_2)
                                            1.3434   data arrival time
                                  0.0000    0.0000   clock clk_eng (rise edge)
                                  0.0000    0.0000   clock source latency
         2  162.4040    0.0740    0.1571    0.1571 ^ clk_eng (in)
         1  123.0555    0.0468    0.1065    0.8300 ^ clock_split_1/X (sg13g2_buf_8)
         1   15.3360    0.0175    0.1031    0.9331 ^ clock_split_1_far/X (sg13g2_buf_8)
         1   17.6285    0.0535    0.0909    1.0240 ^ u_upper/u_sum_gate/u_cell/GCLK (sg13g2_slgcp_1)
                        0.0246    0.0014    1.3911 ^ u_upper/half_sum[210]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
                                  0.0500    1.4411   clock uncertainty
                                  0.0000    1.4411   clock reconvergence pessimism
                                 -0.1149    1.3262   library hold time
                                            1.3262   data required time
    -------------------------------------------------------------------------------------
                                            1.3262   data required time
                                           -1.3434   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0172   slack (MET)

Top, setup, slow corner
=======================

From the top's sign-off run that ended SIGNOFF PASS (32 checks).

::

    Startpoint: u_reset/u_reg_in_engine/q[1]$_DFF_PN0_
                (rising edge-triggered flip-flop clocked by clk_eng)
    Endpoint: u_reg_file/mu_next[4]$_DFFE_PN0P_
              (rising edge-triggered flip-flop clocked by clk_eng)
    Path Group: clk_eng
    Path Type: max
    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk_eng (rise edge)
                                  0.0000    0.0000   clock source latency
         1   11.5196    0.0445    0.0156    0.0156 ^ clk_eng (in)
         2  192.9166    0.1622    0.1872    0.2028 ^ clk_eng_root/X (sg13g2_buf_8)
         1    9.4168    0.0361    0.2183    0.4211 ^ clk_eng_north_delay_0/X (sg13g2_buf_8)
         1   11.3610    0.0305    0.1053    0.5264 ^ clk_eng_north_delay_1/X (sg13g2_buf_8)
         2   20.1469    0.0364    0.1075    0.6339 ^ clk_eng_north_root/X (sg13g2_buf_8)
         5   51.1559    0.1132    0.5260    2.8395 ^ clock_far_33/X (sg13g2_buf_4)
                        0.1132    0.0015    2.8409 ^ u_reset/u_reg_in_engine/q[1]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
         2   23.4246    0.1661    0.4637    3.3046 ^ u_reset/u_reg_in_engine/q[1]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
         3   80.0398    0.3996    0.4170    3.7216 v u_reset/_2_/Y (sg13g2_nand2_2)
         2    9.2469    0.1995    0.2740    3.9956 ^ u_reg_file/_1373_/Y (sg13g2_nor2b_1)
         2   14.0032    0.2856    0.2219    4.2175 v u_reg_file/_1375_/Y (sg13g2_nand2_1)
         2   10.2887    0.1923    0.2417    4.4592 ^ u_reg_file/_1376_/Y (sg13g2_nor2_1)
         2  193.4454    0.9451    0.8106    5.2698 v u_reg_file/_1377_/Y (sg13g2_nand2_2)
         5   91.1160    0.4744    0.6941    5.9639 ^ u_reg_file/_1379_/Y (sg13g2_inv_2)
         6  120.0659    0.7602    0.7866    6.7505 ^ u_reg_file/place4191/X (sg13g2_buf_1)
         1    4.1848    0.3202    0.3291    7.0796 v u_reg_file/_1708_/Y (sg13g2_nand3_1)
         2   99.4668    0.1483    0.3349    7.4146 v u_reg_file/rebuffer6094/X (sg13g2_buf_4)
         6  107.3759    0.5553    0.5752    7.9897 v u_reg_file/place4186/X (sg13g2_buf_1)
         5   79.4049    0.4149    0.5584    8.5482 v u_reg_file/place4185/X (sg13g2_buf_1)
         1    9.4050    0.2057    0.2139    8.7621 ^ u_reg_file/_1735_/Y (sg13g2_nand2_1)
         1    8.5172    0.1793    0.1710    8.9332 v u_reg_file/_1736_/Y (sg13g2_o21ai_1)
                        0.1793    0.0006    8.9338 v u_reg_file/mu_next[4]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
                                            8.9338   data arrival time
                                  7.2720    7.2720   clock clk_eng (rise edge)
                                  0.0000    7.2720   clock source latency
         1   11.5196    0.0445    0.0141    7.2861 ^ clk_eng (in)
         2  192.9166    0.1622    0.1694    7.4555 ^ clk_eng_root/X (sg13g2_buf_8)
         2   50.4733    0.0640    0.2513    7.7068 ^ clk_eng_south_root/X (sg13g2_buf_8)
         2   19.7334    0.0809    0.5040    9.1748 ^ clock_far_65/X (sg13g2_buf_4)
         1    9.1466    0.0761    0.1726    9.3474 ^ u_reg_file/u_settings_gate/u_cell/GCLK (sg13g2_slgcp_1)
                        0.0393    0.0005    9.6547 ^ u_reg_file/mu_next[4]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
                                 -0.2182    9.4365   clock uncertainty
                                  0.0193    9.4558   clock reconvergence pessimism
                                 -0.3890    9.0667   library setup time
                                            9.0667   data required time
    -------------------------------------------------------------------------------------
                                            9.0667   data required time
                                           -8.9338   data arrival time
    -------------------------------------------------------------------------------------
                                            0.1330   slack (MET)

Top, hold, fast corner
======================

::

    Startpoint: g_pair[0].u_settings/q[6]$_DFF_PN0_
                (rising edge-triggered flip-flop clocked by clk_eng)
    Endpoint: g_pair[0].u_settings/q[2]$_DFF_PN0_
              (rising edge-triggered flip-flop clocked by clk_eng)
    Path Group: clk_eng
    Path Type: min
    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk_eng (rise edge)
                                  0.0000    0.0000   clock source latency
         1   11.9990    0.0189    0.0063    0.0063 ^ clk_eng (in)
         2  157.4732    0.0529    0.0544    0.0607 ^ clk_eng_root/X (sg13g2_buf_8)
         2   45.5535    0.0272    0.1306    0.1913 ^ clk_eng_south_root/X (sg13g2_buf_8)
                        0.0220    0.0003    0.8599 ^ g_pair[0].u_settings/q[6]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
         2   20.0481    0.0546    0.1536    1.0135 v g_pair[0].u_settings/q[6]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
                        0.0546    0.0010    1.0145 v g_pair[0].u_settings/q[2]$_DFF_PN0_/SCD (sg13g2_sdfrbpq_1)
                                            1.0145   data arrival time
                                  0.0000    0.0000   clock clk_eng (rise edge)
                                  0.0000    0.0000   clock source latency
         1   11.9990    0.0189    0.0070    0.0070 ^ clk_eng (in)
         2  157.4732    0.0529    0.0601    0.0671 ^ clk_eng_root/X (sg13g2_buf_8)
         2   45.5535    0.0272    0.1443    0.2114 ^ clk_eng_south_root/X (sg13g2_buf_8)
                        0.0291    0.0017    1.0799 ^ g_pair[0].u_settings/q[2]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                  0.0500    1.1299   clock uncertainty
                                 -0.0618    1.0680   clock reconvergence pessimism
                                 -0.0982    0.9699   library hold time
                                            0.9699   data required time
    -------------------------------------------------------------------------------------
                                            0.9699   data required time
                                           -1.0145   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0446   slack (MET)
