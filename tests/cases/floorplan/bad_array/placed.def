VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fp_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 82080 62160 ) ;
ROW ROW_0 asap7sc7p5t 19800 1080 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 19800 1350 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 60588 1080 FS DO 378 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 60810 FS DO 1480 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - u_capture0 fakeram_256x64 + FIXED ( 1080 1080 ) FN ;
    - u_capture1 fakeram_256x64 + FIXED ( 41800 1080 ) N ;
    - TAP_ROW_0 TAPCELL_ASAP7_75t_L + FIXED ( 19800 1080 ) FS ;
    - TAP_ROW_1 TAPCELL_ASAP7_75t_L + FIXED ( 19800 1350 ) N ;
    - TAP_ROW_2 TAPCELL_ASAP7_75t_L + FIXED ( 60588 1080 ) FS ;
    - TAP_ROW_3 TAPCELL_ASAP7_75t_L + FIXED ( 1080 60810 ) FS ;
    - u_array.data_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 20000 1080 ) FS ;
    - u_core.data_q\[1\] SDFHx1_ASAP7_75t_L + PLACED ( 21404 1080 ) FS ;
    - u_core.data_q\[2\] SDFHx1_ASAP7_75t_L + PLACED ( 22808 1080 ) FS ;
    - u_core.data_q\[3\] SDFHx1_ASAP7_75t_L + PLACED ( 24212 1080 ) FS ;
END COMPONENTS
PINS 6 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -24 0 ) ( 24 96 )
        + PLACED ( 22000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -24 0 ) ( 24 96 )
        + PLACED ( 23000 0 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -24 0 ) ( 24 96 )
        + PLACED ( 24000 0 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -24 0 ) ( 24 96 )
        + PLACED ( 25000 0 ) N ;
    - smp_tvalid + NET smp_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 0 ) ( 24 96 )
        + PLACED ( 0 50000 ) N ;
    - pkt_in_tvalid + NET pkt_in_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -24 0 ) ( 24 96 )
        + PLACED ( 70000 62160 ) N ;
END PINS
BLOCKAGES 2 ;
    - PLACEMENT RECT ( -920 -920 ) ( 19800 45080 ) ;
    - PLACEMENT RECT ( 39800 -920 ) ( 60520 45080 ) ;
END BLOCKAGES
NETS 8 ;
    - scan_net_0_0 ( PIN scan_in[0] ) ( u_array.data_q\[0\] SI ) + USE SIGNAL ;
    - scan_net_0_1 ( u_array.data_q\[0\] QN ) ( u_core.data_q\[1\] SI ) + USE SIGNAL ;
    - scan_out_net_0 ( u_core.data_q\[1\] QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_net_1_0 ( PIN scan_in[1] ) ( u_core.data_q\[2\] SI ) + USE SIGNAL ;
    - scan_net_1_1 ( u_core.data_q\[2\] QN ) ( u_core.data_q\[3\] SI ) + USE SIGNAL ;
    - scan_out_net_1 ( u_core.data_q\[3\] QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - smp_tvalid ( PIN smp_tvalid ) + USE SIGNAL ;
    - pkt_in_tvalid ( PIN pkt_in_tvalid ) + USE SIGNAL ;
END NETS
END DESIGN
