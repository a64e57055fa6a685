VERSION 5.8 ;
DESIGN rx_module ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 2700 ) ;

COMPONENTS 14 ;
    - cell_0 INVx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - cell_1 NAND2xp5_ASAP7_75t_L + PLACED ( 540 0 ) N ;
    - cell_2 AO22x1_ASAP7_75t_L + PLACED ( 1080 0 ) N ;
    - cell_3 SDFHx1_ASAP7_75t_L + PLACED ( 1620 0 ) N ;
    - cell_4 BUFx2_ASAP7_75t_L + PLACED ( 2160 0 ) N ;
    - cell_5 DLLx1_ASAP7_75t_L + PLACED ( 2700 0 ) N ;
    - cell_6 INVx2_ASAP7_75t_SL + PLACED ( 3240 0 ) N ;
    - cell_7 NAND2x1_ASAP7_75t_SL + PLACED ( 3780 0 ) N ;
    - cell_8 AO21x1_ASAP7_75t_SL + PLACED ( 4320 0 ) N ;
    - cell_9 BUFx4_ASAP7_75t_SL + PLACED ( 4860 0 ) N ;
    - cell_10 TAPCELL_ASAP7_75t_L + PLACED ( 5400 0 ) N ;
    - cell_11 FILLERxp5_ASAP7_75t_SL + PLACED ( 5940 0 ) N ;
    - cell_12 DECAPx2_ASAP7_75t_SL + PLACED ( 6480 0 ) N ;
    - cell_13 fakeregfile_128x64 + PLACED ( 7020 0 ) N ;
END COMPONENTS

END DESIGN
