VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20520 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1080 3780 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1080 4050 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 1080 4320 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 1080 4590 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 1080 4860 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 1080 5130 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 1080 5400 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 1080 5670 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 1080 5940 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 1080 6210 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 1080 6480 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 1080 6750 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 1080 7020 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 1080 7290 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 1080 7560 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 1080 7830 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 1080 8100 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 1080 8370 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 1080 8640 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 1080 8910 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 1080 9180 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 1080 9450 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 1080 9720 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 1080 9990 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 1080 10260 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 1080 10530 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 1080 10800 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 1080 11070 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 1080 11340 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 1080 11610 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 1080 11880 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 1080 12150 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 1080 12420 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 1080 12690 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 1080 12960 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 1080 13230 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 1080 13500 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 1080 13770 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 1080 14040 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 1080 14310 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 1080 14580 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 1080 14850 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 1080 15120 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 1080 15390 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 1080 15660 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 1080 15930 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 1080 16200 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 1080 16470 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 1080 16740 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 1080 17010 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 1080 17280 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 1080 17550 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 1080 17820 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 1080 18090 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 1080 18360 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 1080 18630 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 1080 18900 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 1080 19170 FS DO 700 BY 1 STEP 54 0 ;
COMPONENTS 15 ;
    - u_blk fakeregfile_32x46 + FIXED ( 17000 1620 ) N + HALO 1000 1000 1000 1000 ;
    - u_logic0 INVx2_ASAP7_75t_R + PLACED ( 3024 5400 ) N ;
    - u_reg SDFHx1_ASAP7_75t_R + PLACED ( 5022 5400 ) N ;
    - spare_band0_gap0_c0_tielo TIELOx1_ASAP7_75t_R + PLACED ( 3024 2700 ) N ;
    - spare_band0_gap0_c0_tiehi TIEHIx1_ASAP7_75t_R + PLACED ( 3294 2700 ) N ;
    - spare_band0_gap0_c0_inv_0 INVx2_ASAP7_75t_R + PLACED ( 3618 2700 ) N ;
    - spare_band0_gap0_c0_buf_0 BUFx2_ASAP7_75t_R + PLACED ( 4002 2700 ) N ;
    - spare_band0_gap0_c0_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 4536 2700 ) N ;
    - spare_band0_gap0_c0_xor2_0 XOR2x1_ASAP7_75t_R + PLACED ( 5508 2700 ) N ;
    - spare_band0_gap0_c0_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 6534 2700 ) N ;
    - spare_band0_gap0_c0_nor2_0 NOR2x1_ASAP7_75t_R + PLACED ( 5022 2700 ) N ;
    - u_rx_clkbuf BUFx2_ASAP7_75t_R + PLACED ( 3024 9720 ) N ;
    - u_rx_reg SDFHx1_ASAP7_75t_R + PLACED ( 5022 9720 ) N ;
    - spare_band0_gap0_rx_clk_p0_tielo TIELOx1_ASAP7_75t_R + PLACED ( 4752 10260 ) N ;
    - spare_band0_gap0_rx_clk_p0_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 5022 10260 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL ;
    - se + NET se + DIRECTION INPUT + USE SIGNAL ;
    - si + NET si + DIRECTION INPUT + USE SIGNAL ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL ;
    - rx_clk + NET rx_clk + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 14 ;
    - clk ( PIN clk ) ( u_reg CLK ) ( spare_band0_gap0_c0_flop_0 CLK ) + USE SIGNAL ;
    - d ( PIN d ) ( u_logic0 A ) ( u_rx_reg D ) + USE SIGNAL ;
    - n0 ( u_logic0 Y ) ( u_reg D ) ( spare_band0_gap0_c0_nand2_0 B ) + USE SIGNAL ;
    - se ( PIN se ) ( u_reg SE ) ( u_rx_reg SE ) + USE SIGNAL ;
    - si ( PIN si ) ( u_rx_reg SI ) + USE SIGNAL ;
    - q ( PIN q ) ( u_reg QN ) + USE SIGNAL ;
    - spare_band0_gap0_c0_tielo ( spare_band0_gap0_c0_tielo L ) ( spare_band0_gap0_c0_buf_0 A ) ( spare_band0_gap0_c0_xor2_0 A ) ( spare_band0_gap0_c0_xor2_0 B ) ( spare_band0_gap0_c0_flop_0 D ) ( spare_band0_gap0_c0_flop_0 SE ) ( spare_band0_gap0_c0_flop_0 SI ) ( spare_band0_gap0_c0_nor2_0 A ) ( spare_band0_gap0_c0_nor2_0 B ) + USE SIGNAL ;
    - spare_band0_gap0_c0_tiehi ( spare_band0_gap0_c0_tiehi H ) + USE SIGNAL ;
    - u_window.window_drops0\[15\] ( u_rx_reg QN ) ( spare_band0_gap0_c0_nand2_0 A ) + USE SIGNAL ;
    - eco_window_drops0_hold ( spare_band0_gap0_c0_nand2_0 Y ) ( spare_band0_gap0_c0_inv_0 A ) + USE SIGNAL ;
    - eco_window_drops0_hold_n ( spare_band0_gap0_c0_inv_0 Y ) ( u_reg SI ) + USE SIGNAL ;
    - rx_clk ( PIN rx_clk ) ( u_rx_clkbuf A ) + USE SIGNAL ;
    - rx_clk_leaf ( u_rx_clkbuf Y ) ( u_rx_reg CLK ) ( spare_band0_gap0_rx_clk_p0_flop_0 CLK ) + USE SIGNAL ;
    - spare_band0_gap0_rx_clk_p0_tielo_net ( spare_band0_gap0_rx_clk_p0_tielo L ) ( spare_band0_gap0_rx_clk_p0_flop_0 D ) ( spare_band0_gap0_rx_clk_p0_flop_0 SE ) ( spare_band0_gap0_rx_clk_p0_flop_0 SI ) + USE SIGNAL ;
END NETS
END DESIGN
