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
