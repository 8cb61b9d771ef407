VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cell_kinds_unknown ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
PINS 2 ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
COMPONENTS 8 ;
    - data_reg\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - _17_ INVx1_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
    - data_in_buffer BUFx2_ASAP7_75t_R + FIXED ( 0 1080 ) N ;
    - hold12 BUFx2_ASAP7_75t_R + PLACED ( 3000 1080 ) N ;
    - clkbuf_0_core_clk BUFx4_ASAP7_75t_SL + PLACED ( 4000 1080 ) N ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
    - FILLER_0_2 DECAPx4_ASAP7_75t_R + PLACED ( 5000 0 ) N ;
    - eco_patch7 BUFx2_ASAP7_75t_R + PLACED ( 6000 1080 ) N ;
END COMPONENTS
END DESIGN
