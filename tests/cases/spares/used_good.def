# spare_c00_nand2xp5_0 used by a fix: A from u_core.n1, B from port in, Y drives u_core.b1
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 20000 ) ;
ROW ROW_36 asap7sc7p5t 1080 9720 N DO 1090 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 1080 9990 FS DO 1090 BY 1 STEP 54 0 ;
COMPONENTS 31 ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 15822 9720 ) N ;
    - FILLER_0_2 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 15930 9720 ) N ;
    - FILLER_1_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 13824 9990 ) FS ;
    - FILLER_1_2 DECAPx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 45822 9720 ) N ;
    - FILLER_2_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 20142 8640 ) N ;
    - FILLER_2_2 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 30240 10260 ) N ;
    - FILLER_3_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 43662 9990 ) FS ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 10692 5400 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 10692 5670 ) FS ;
    - spare_c00_bufx2_0 BUFx2_ASAP7_75t_R + PLACED ( 15390 9720 ) N ;
    - spare_c00_invx1_0 INVx1_ASAP7_75t_R + PLACED ( 14850 9720 ) N ;
    - spare_c00_invx1_1 INVx1_ASAP7_75t_R + PLACED ( 15012 9720 ) N ;
    - spare_c00_nand2xp5_0 NAND2xp5_ASAP7_75t_R + PLACED ( 15174 9720 ) N ;
    - spare_c00_sdfhx1_0 SDFHx1_ASAP7_75t_R + PLACED ( 13500 9720 ) N ;
    - spare_c00_tie_0 TIELOx1_ASAP7_75t_R + PLACED ( 13500 9990 ) FS ;
    - spare_c00_tie_1 TIELOx1_ASAP7_75t_R + PLACED ( 13662 9990 ) FS ;
    - spare_c00_tiehix1_0 TIEHIx1_ASAP7_75t_R + PLACED ( 15660 9720 ) N ;
    - spare_c01_bufx2_0 BUFx2_ASAP7_75t_R + PLACED ( 45390 9720 ) N ;
    - spare_c01_invx1_0 INVx1_ASAP7_75t_R + PLACED ( 44850 9720 ) N ;
    - spare_c01_invx1_1 INVx1_ASAP7_75t_R + PLACED ( 45012 9720 ) N ;
    - spare_c01_nand2xp5_0 NAND2xp5_ASAP7_75t_R + PLACED ( 45174 9720 ) N ;
    - spare_c01_sdfhx1_0 SDFHx1_ASAP7_75t_R + PLACED ( 43500 9720 ) N ;
    - spare_c01_tie_0 TIELOx1_ASAP7_75t_R + PLACED ( 43500 9990 ) FS ;
    - spare_c01_tiehix1_0 TIEHIx1_ASAP7_75t_R + PLACED ( 45660 9720 ) N ;
    - u_core.b1 BUFx2_ASAP7_75t_R + PLACED ( 49950 12150 ) FS ;
    - u_core.g_slot\[3\].x AND2x2_ASAP7_75t_R + PLACED ( 25002 4320 ) N ;
    - u_core.n1 INVx1_ASAP7_75t_R + PLACED ( 19980 8640 ) N ;
    - u_core.n2 NAND2xp5_ASAP7_75t_R + PLACED ( 30024 10260 ) N ;
    - u_core.r\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 10800 5400 ) N ;
    - u_core.r\[1\] SDFHx1_ASAP7_75t_R
      + SOURCE NETLIST
      + PLACED ( 40500 14580 ) N ;
    - u_core.tie_lo TIELOx1_ASAP7_75t_R + PLACED ( 10800 5670 ) FS ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 30000 0 ) N ;
    - in + NET in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 25008 0 ) N ;
    - out + NET u_core.b1_y + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 50016 0 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 9990 ) ( 59940 9990 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 5670 ) ( 59940 5670 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 9720 ) ( 59940 9720 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 10260 ) ( 59940 10260 ) ;
END SPECIALNETS
NETS 12 ;
    - clk ( PIN clk ) ( u_core.r\[0\] CLK ) ( u_core.r\[1\] CLK ) + USE CLOCK
      + ROUTED M2 ( 10872 5535 ) ( 30000 * )
      NEW M5 ( 30000 0 ) ( * 5535 )
      NEW M2 ( 30000 5535 ) ( * 14715 ) ;
    - in ( PIN in ) ( u_core.r\[0\] D ) ( u_core.n2 B ) ( u_core.g_slot\[3\].x B )
      ( spare_c00_nand2xp5_0 B ) + USE SIGNAL
      + ROUTED M5 ( 25008 0 ) ( * 4455 )
      NEW M3 ( 11500 4455 ) ( 30100 * ) ;
    - spare_c00_tie_0_l ( spare_c00_tie_0 L ) ( spare_c00_sdfhx1_0 CLK ) ( spare_c00_sdfhx1_0 D )
      ( spare_c00_sdfhx1_0 SE ) ( spare_c00_sdfhx1_0 SI ) + USE SIGNAL
      + ROUTED M2 ( 13581 10125 ) ( 14600 * )
      NEW M1 ( 13581 10125 ) VIA12 ;
    - spare_c00_tie_1_l ( spare_c00_tie_1 L ) ( spare_c00_invx1_0 A ) ( spare_c00_invx1_1 A )
      ( spare_c00_bufx2_0 A ) + USE SIGNAL
      + ROUTED M2 ( 13743 10125 ) ( 15500 * ) ;
    - spare_c01_tie_0_l ( spare_c01_tie_0 L ) ( spare_c01_sdfhx1_0 CLK ) ( spare_c01_sdfhx1_0 D )
      ( spare_c01_sdfhx1_0 SE ) ( spare_c01_sdfhx1_0 SI ) ( spare_c01_invx1_0 A ) ( spare_c01_invx1_1 A )
      ( spare_c01_nand2xp5_0 A ) ( spare_c01_nand2xp5_0 B ) ( spare_c01_bufx2_0 A ) + USE SIGNAL
      + ROUTED M2 ( 43581 10125 ) ( 45500 * ) ;
    - u_core.b1_y ( PIN out ) ( u_core.b1 Y ) ( u_core.r\[1\] D ) + USE SIGNAL
      + ROUTED M3 ( 50100 0 ) ( * 14700 )
      NEW M2 ( 40600 14700 ) ( 50100 * ) ;
    - u_core.g_y ( u_core.g_slot\[3\].x Y ) + USE SIGNAL ;
    - u_core.eco_y ( spare_c00_nand2xp5_0 Y ) ( u_core.b1 A ) + USE SIGNAL
      + ROUTED M2 ( 15300 10395 ) ( 50000 * ) ;
    - u_core.n1_y ( u_core.n1 Y ) ( u_core.n2 A ) ( u_core.g_slot\[3\].x A ) ( spare_c00_nand2xp5_0 A )
      + USE SIGNAL
      + ROUTED M2 ( 20100 8775 ) ( 30100 * ) ;
    - u_core.n2_y ( u_core.n2 Y ) + USE SIGNAL
      + ROUTED M2 ( 30200 10395 ) ( 50000 * ) ;
    - u_core.q0 ( u_core.r\[0\] QN ) ( u_core.n1 A ) + USE SIGNAL
      + ROUTED M2 ( 12000 5535 ) ( 20000 * ) ;
    - u_core.zero ( u_core.tie_lo L ) ( u_core.r\[0\] SE ) ( u_core.r\[1\] SE ) ( u_core.r\[0\] SI )
      ( u_core.r\[1\] SI ) + USE SIGNAL
      + ROUTED M2 ( 10881 5805 ) ( 40600 * ) ;
END NETS
END DESIGN
