VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rx_module ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 115992 41000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 2148 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 9396 15120 N DO 184 BY 1 STEP 54 0 ;

COMPONENTS 22 ;
    - u_ram_0\/u_macro fakeregfile_128x64 + FIXED ( 0 7352 ) FN ;
    - u_ram_1\/u_macro fakeregfile_128x64 + FIXED ( 20360 7352 ) N ;
    - u_ram_2\/u_macro fakeregfile_128x64 + FIXED ( 28720 7352 ) FN ;
    - u_ram_3\/u_macro fakeregfile_128x64 + FIXED ( 49080 7352 ) N ;
    - u_ram_4\/u_macro fakeregfile_128x64 + FIXED ( 58520 7352 ) FN ;
    - u_ram_5\/u_macro fakeregfile_128x64 + FIXED ( 78880 7352 ) N ;
    - u_ram_6\/u_macro fakeregfile_128x64 + FIXED ( 87240 7352 ) FN ;
    - u_ram_7\/u_macro fakeregfile_128x64 + FIXED ( 107600 7352 ) N ;
    - u_cells_0 CELLGROUP_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - u_cells_1 CELLGROUP_ASAP7_75t_L + PLACED ( 5400 0 ) N ;
    - u_cells_2 CELLGROUP_ASAP7_75t_L + PLACED ( 10800 0 ) N ;
    - u_cells_3 CELLGROUP_ASAP7_75t_L + PLACED ( 16200 0 ) N ;
    - u_cells_4 CELLGROUP_ASAP7_75t_L + PLACED ( 21600 0 ) N ;
    - u_cells_5 CELLGROUP_ASAP7_75t_L + PLACED ( 27000 0 ) N ;
    - u_cells_6 CELLGROUP_ASAP7_75t_L + PLACED ( 32400 0 ) N ;
    - u_cells_7 CELLGROUP_ASAP7_75t_L + PLACED ( 37800 0 ) N ;
    - u_cells_8 CELLGROUP_ASAP7_75t_L + PLACED ( 43200 0 ) N ;
    - u_cells_9 CELLGROUP_ASAP7_75t_L + PLACED ( 48600 0 ) N ;
    - u_cells_10 CELLGROUP_ASAP7_75t_L + PLACED ( 54000 0 ) N ;
    - u_cells_11 CELLGROUP_ASAP7_75t_L + PLACED ( 59400 0 ) N ;
    - u_cells_12 CELLGROUP_ASAP7_75t_L + PLACED ( 64800 0 ) N ;
    - u_cells_13 CELLGROUP_ASAP7_75t_L + PLACED ( 70200 0 ) N ;
END COMPONENTS

PINS 6 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -144 -16 ) ( 144 16 )
        + PLACED ( 513 40984 ) N ;
    - phy_data[0] + NET phy_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -18 ) ( 9 19 )
        + PLACED ( 10017 18 ) N ;
    - rx_clk + NET rx_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -18 ) ( 9 19 )
        + PLACED ( 57933 18 ) N ;
    - rx_rst_n + NET rx_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -18 ) ( 9 19 )
        + PLACED ( 56997 18 ) N ;
    - rd_data[0] + NET rd_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -18 ) ( 9 19 )
        + PLACED ( 9945 40981 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 57501 40958 ) N ;
END PINS

SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 513 0 ) ( 513 41000 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 0 0 ) ( 115992 0 ) ;
END SPECIALNETS

END DESIGN
