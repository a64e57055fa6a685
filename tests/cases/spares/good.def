VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rx_module ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 20250 ) ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 1110 BY 1 STEP 54 0 ;

COMPONENTS 39 ;
    - u_ram\/u_macro fakeram_16x8 + FIXED ( 24000 12150 ) N ;
    - u_core\/count_reg\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 540 270 ) FS ;
    - u_core\/count_reg\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 58320 19440 ) N ;
    - u_core\/_12_ INVx1_ASAP7_75t_L + PLACED ( 29970 540 ) N ;
    - u_core\/_13_ NAND2x1_ASAP7_75t_L + PLACED ( 30024 18900 ) N ;
    - u_core\/_14_ NAND2x1_ASAP7_75t_L + PLACED ( 540 19440 ) N ;
    - u_core\/_15_ INVx1_ASAP7_75t_L + PLACED ( 58860 540 ) N ;
    - u_core\/_16_ NAND2x1_ASAP7_75t_L + PLACED ( 10044 5400 ) N ;
    - u_core\/_17_ INVx1_ASAP7_75t_L + PLACED ( 49950 15120 ) N ;
    - u_core\/tie_hi_1 TIEHIx1_ASAP7_75t_L + PLACED ( 20034 10260 ) N ;
    - u_core\/group_0 CELLGROUP_ASAP7_75t_L + PLACED ( 14040 1080 ) N ;
    - u_core\/group_1 CELLGROUP_ASAP7_75t_L + PLACED ( 42120 13500 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 2160 270 ) FS ;
    - TAP_1 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 2160 10260 ) N ;
    - TAP_2 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 57780 10260 ) N ;
    - TAP_3 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 40014 4320 ) N ;
    - TAP_4 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 19980 15120 ) N ;
    - TAP_5 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 57780 1620 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_L + PLACED ( 1620 270 ) FS ;
    - FILLER_0_2 FILLER_ASAP7_75t_L + PLACED ( 1674 270 ) FS ;
    - FILLER_38_7 DECAPx1_ASAP7_75t_L + PLACED ( 20196 10260 ) N ;
    - spare_c00_tiehi TIEHIx1_ASAP7_75t_L + PLACED ( 8640 9720 ) N ;
    - spare_c00_inv_0 INVx1_ASAP7_75t_L + PLACED ( 8856 9720 ) N ;
    - spare_c00_nand2_0 NAND2x1_ASAP7_75t_L + PLACED ( 9072 9720 ) N ;
    - spare_c00_nand2_1 NAND2x1_ASAP7_75t_L + PLACED ( 9342 9720 ) N ;
    - spare_c00_dff_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 8640 9990 ) FS ;
    - spare_c00_tielo TIELOx1_ASAP7_75t_L + PLACED ( 9774 9990 ) FS ;
    - spare_c01_tiehi TIEHIx1_ASAP7_75t_L + PLACED ( 29700 4860 ) N ;
    - spare_c01_inv_0 INVx1_ASAP7_75t_L + PLACED ( 29916 4860 ) N ;
    - spare_c01_nand2_0 NAND2x1_ASAP7_75t_L + PLACED ( 30132 4860 ) N ;
    - spare_c01_nand2_1 NAND2x1_ASAP7_75t_L + PLACED ( 30402 4860 ) N ;
    - spare_c01_dff_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 29700 5130 ) FS ;
    - spare_c01_tielo TIELOx1_ASAP7_75t_L + PLACED ( 30834 5130 ) FS ;
    - spare_c02_tiehi TIEHIx1_ASAP7_75t_L + PLACED ( 49680 9720 ) N ;
    - spare_c02_inv_0 INVx1_ASAP7_75t_L + PLACED ( 49896 9720 ) N ;
    - spare_c02_nand2_0 NAND2x1_ASAP7_75t_L + PLACED ( 50112 9720 ) N ;
    - spare_c02_nand2_1 NAND2x1_ASAP7_75t_L + PLACED ( 50382 9720 ) N ;
    - spare_c02_dff_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 49680 9990 ) FS ;
    - spare_c02_tielo TIELOx1_ASAP7_75t_L + PLACED ( 50814 9990 ) FS ;
END COMPONENTS

PINS 5 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -18 ) ( 9 19 )
        + PLACED ( 30033 18 ) N ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M2 ( -18 -9 ) ( 19 9 )
        + PLACED ( 18 19575 ) N ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -18 ) ( 9 19 )
        + PLACED ( 50013 20232 ) N ;
END PINS

SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 270 ) ( 60000 270 ) ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 0 ) ( 60000 0 ) ;
END SPECIALNETS

NETS 20 ;
    - clk ( PIN clk ) ( u_core\/count_reg\[0\]$_DFF_P_ CLK ) ( u_core\/count_reg\[1\]$_DFF_P_ CLK ) ( u_ram\/u_macro clk ) + USE CLOCK ;
    - data_in ( PIN data_in ) ( u_core\/_14_ A ) + USE SIGNAL
      + ROUTED M2 ( 612 19575 ) ( 0 * )
      NEW M1 ( 612 19575 ) VIA12 ;
    - data_out ( PIN data_out ) ( u_core\/_17_ Y ) + USE SIGNAL ;
    - u_core\/count\[0\] ( u_core\/count_reg\[0\]$_DFF_P_ QN ) ( u_core\/_12_ A ) ( u_core\/_13_ A ) + USE SIGNAL ;
    - u_core\/count\[1\] ( u_core\/count_reg\[1\]$_DFF_P_ QN ) ( u_core\/_13_ B ) ( u_core\/_15_ A ) + USE SIGNAL ;
    - u_core\/_00_ ( u_core\/_12_ Y ) ( u_core\/group_0 A ) + USE SIGNAL ;
    - u_core\/_01_ ( u_core\/group_0 Y ) ( u_core\/_16_ A ) + USE SIGNAL ;
    - u_core\/_02_ ( u_core\/_16_ Y ) ( u_core\/_14_ B ) + USE SIGNAL ;
    - u_core\/_03_ ( u_core\/_14_ Y ) ( u_core\/count_reg\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - u_core\/_04_ ( u_core\/_13_ Y ) ( u_core\/group_1 A ) + USE SIGNAL ;
    - u_core\/_05_ ( u_core\/group_1 Y ) ( u_core\/count_reg\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - u_core\/_06_ ( u_core\/_15_ Y ) + USE SIGNAL ;
    - u_core\/one ( u_core\/tie_hi_1 H ) ( u_core\/_16_ B ) + USE SIGNAL ;
    - rd_data ( u_ram\/u_macro rd_out ) ( u_core\/_17_ A ) + USE SIGNAL ;
    - spare_c00_high ( spare_c00_tiehi H ) ( spare_c00_nand2_0 A ) ( spare_c00_nand2_0 B ) ( spare_c00_nand2_1 A ) ( spare_c00_nand2_1 B ) + USE SIGNAL
      + ROUTED M2 ( 8721 9855 ) ( 9558 * )
      NEW M1 ( 8721 9855 ) VIA12
      NEW M1 ( 9558 9855 ) VIA12 ;
    - spare_c00_low ( spare_c00_tielo L ) ( spare_c00_inv_0 A ) ( spare_c00_dff_0 CLK ) ( spare_c00_dff_0 D ) + USE SIGNAL ;
    - spare_c01_high ( spare_c01_tiehi H ) ( spare_c01_nand2_0 A ) ( spare_c01_nand2_0 B ) ( spare_c01_nand2_1 A ) ( spare_c01_nand2_1 B ) + USE SIGNAL ;
    - spare_c01_low ( spare_c01_tielo L ) ( spare_c01_inv_0 A ) ( spare_c01_dff_0 CLK ) ( spare_c01_dff_0 D ) + USE SIGNAL ;
    - spare_c02_high ( spare_c02_tiehi H ) ( spare_c02_nand2_0 A ) ( spare_c02_nand2_0 B ) ( spare_c02_nand2_1 A ) ( spare_c02_nand2_1 B ) + USE SIGNAL ;
    - spare_c02_low ( spare_c02_tielo L ) ( spare_c02_inv_0 A ) ( spare_c02_dff_0 CLK ) ( spare_c02_dff_0 D ) + USE SIGNAL ;
END NETS
END DESIGN
