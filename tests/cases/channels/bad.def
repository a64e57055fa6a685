VERSION 5.8 ;
DESIGN rxdk_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 490320 136080 ) ;

COMPONENTS 5 ;
    - u_module_0 rx_module + FIXED ( 5472 4320 ) N ;
    - u_module_1 rx_module + FIXED ( 126576 4320 ) N ;
    - u_module_2 rx_module + FIXED ( 254592 4320 ) N ;
    - u_module_3 rx_module + FIXED ( 375696 4320 ) N ;
    - u_release_control\/release_q SDFHx1_ASAP7_75t_L + PLACED ( 240000 90000 ) N ;
END COMPONENTS

END DESIGN
