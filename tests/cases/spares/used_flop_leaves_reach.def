# Clean: the change takes spare_g01_ff0, the only flop of spare_g01; reach is judged on the groups as placed, and the report gives the flops left beyond reach of a free flop
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 20000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 1070 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 1070 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 10800 N DO 1070 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 18630 FS DO 1070 BY 1 STEP 54 0 ;
COMPONENTS 24 ;
    - TAP_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 1080 1080 ) FS ;
    - TAP_1 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 1080 1350 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 3996 1080 ) FS ;
    - spare_g00_ff0 SDFHx1_ASAP7_75t_L + FIXED ( 4104 1080 ) FS ;
    - spare_g00_nand2_0 NAND2x1_ASAP7_75t_L + FIXED ( 5454 1080 ) FS ;
    - spare_g00_tielo TIELOx1_ASAP7_75t_L + FIXED ( 5778 1080 ) FS ;
    - spare_g00_inv1_0 INVx1_ASAP7_75t_L + FIXED ( 4104 1350 ) N ;
    - spare_g00_tiehi TIEHIx1_ASAP7_75t_L + FIXED ( 4266 1350 ) N ;
    - spare_g00_ff1 SDFHx1_ASAP7_75t_L + FIXED ( 4482 1350 ) N ;
    - spare_g01_ff0 SDFHx1_ASAP7_75t_L + FIXED ( 40014 1080 ) FS ;
    - spare_g01_nor2_0 NOR2x1_ASAP7_75t_L + FIXED ( 41364 1080 ) FS ;
    - spare_g01_tielo TIELOx1_ASAP7_75t_L + FIXED ( 41688 1080 ) FS ;
    - spare_g01_inv1_0 INVx1_ASAP7_75t_L + FIXED ( 40014 1350 ) N ;
    - spare_g01_tiehi TIEHIx1_ASAP7_75t_L + FIXED ( 40176 1350 ) N ;
    - \u_regs.mode\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 10800 1350 ) N ;
    - u_array.acc\[3\]\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 12960 10800 ) N ;
    - u_map0.read_data\[2\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L + PLACED ( 49950 10800 ) N ;
    - u_map0.state\$q DFFHQNx1_ASAP7_75t_L + PLACED ( 36018 1350 ) N ;
    - u_bridge.sync.stage1$_DFF_PN1_ DFFASRHQNx1_ASAP7_75t_L + PLACED ( 44010 1350 ) N ;
    - scan_lockup_0 DLLx1_ASAP7_75t_L + PLACED ( 57024 18630 ) FS ;
    - _001_ INVx1_ASAP7_75t_L + PLACED ( 11016 1080 ) FS ;
    - _002_ NAND2x1_ASAP7_75t_L + PLACED ( 13014 10800 ) N ;
    - _003_ TIELOx1_ASAP7_75t_L + PLACED ( 20034 1350 ) N ;
    - _004_ INVx1_ASAP7_75t_L + PLACED ( 38016 1350 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M3 ( -18 -18 ) ( 18 18 )
        + PLACED ( 0 5000 ) E ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -18 -18 ) ( 18 18 )
        + PLACED ( 0 8000 ) E ;
END PINS
NETS 13 ;
    - clk ( PIN clk ) ( \u_regs.mode\[0\] CLK ) ( u_array.acc\[3\]\[1\]$_DFF_P_ CLK )
      ( u_map0.read_data\[2\]$_DFFE_PP_ CLK ) ( u_map0.state\$q CLK ) ( u_bridge.sync.stage1$_DFF_PN1_ CLK )
      ( scan_lockup_0 CLK ) ( spare_g00_ff1 CLK ) ( spare_g01_ff0 CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( spare_g00_ff1 SE ) ( spare_g01_ff0 SE ) + USE SIGNAL ;
    - n_ctrl ( \u_regs.mode\[0\] QN ) ( _001_ A ) ( spare_g00_nand2_0 A ) ( spare_g00_ff1 SI )
      + USE SIGNAL ;
    - n_data ( _001_ Y ) ( _002_ A ) ( u_map0.read_data\[2\]$_DFFE_PP_ D ) ( spare_g01_nor2_0 A )
      + USE SIGNAL ;
    - n_sum ( _002_ Y ) ( u_array.acc\[3\]\[1\]$_DFF_P_ D ) ( u_map0.state\$q D ) + USE SIGNAL ;
    - _zero_ ( _003_ L ) ( _002_ B ) + USE SIGNAL ;
    - eco_n0 ( spare_g00_ff1 QN ) ( spare_g00_nand2_0 B ) ( spare_g01_nor2_0 B ) ( spare_g01_ff0 SI )
      + USE SIGNAL ;
    - eco_n1 ( spare_g00_nand2_0 Y ) ( spare_g00_ff1 D ) + USE SIGNAL ;
    - eco_n2 ( spare_g01_nor2_0 Y ) ( spare_g01_ff0 D ) + USE SIGNAL ;
    - eco_n3 ( spare_g01_ff0 QN ) ( _004_ A ) + USE SIGNAL ;
    - spare_g00_lo ( spare_g00_tielo L ) ( spare_g00_ff0 CLK ) ( spare_g00_ff0 D ) ( spare_g00_ff0 SE )
      ( spare_g00_ff0 SI ) ( spare_g00_inv1_0 A ) + USE SIGNAL ;
    - spare_g01_lo ( spare_g01_tielo L ) + USE SIGNAL ;
    - spare_g01_hi ( spare_g01_tiehi H ) ( spare_g01_inv1_0 A ) + USE SIGNAL ;
END NETS
END DESIGN
