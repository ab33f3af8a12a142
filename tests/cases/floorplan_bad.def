VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ice_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 20000 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1080 N DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_sample_rf.entry_q\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 540 ) N ;
    - g_lane\[0\].u_cmac.a_re_q\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 55080 1080 ) N ;
    - _1_ BUFx2_ASAP7_75t_R + PLACED ( 2160 810 ) FS ;
    - _2_ INVx1_ASAP7_75t_R ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 30000 19900 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -100 ) ( 16 100 )
        + PLACED ( 31000 100 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -100 ) ( 9 100 )
        + PLACED ( 32000 100 ) N ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( u_sample_rf.entry_q\[0\]$_DFF_P_ CLK ) ( g_lane\[0\].u_cmac.a_re_q\[0\]$_DFF_P_ CLK ) + USE SIGNAL ;
    - n1 ( u_sample_rf.entry_q\[0\]$_DFF_P_ QN ) ( _1_ A ) + USE SIGNAL ;
    - n2 ( _1_ Y ) ( g_lane\[0\].u_cmac.a_re_q\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
