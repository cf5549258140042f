VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN balsamroot ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 606960 110970 ) ;
COMPONENTS 4 ;
    - g_error_map\[0\].u_error_map.u_ram fakeram_256x128 + FIXED ( 3240 15390 ) S ;
    - g_error_map\[1\].u_error_map.u_ram fakeram_256x128 + FIXED ( 24000 15390 ) N ;
    - g_edge_table\[0\].u_edge_table.u_ram fakeram7_64x256 + FIXED ( 80000 15390 ) N ;
    - u_deskew.release$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 21000 40000 ) N ;
END COMPONENTS
PINS 3 ;
    - ck_core + NET ck_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 303480 0 ) N ;
    - lane0_dq[0] + NET lane0_dq[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -48 ) ( 12 0 )
        + PLACED ( 9000 110970 ) S ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M9 ( 0 -12 ) ( 48 12 )
        + PLACED ( 0 5000 ) E ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( u_deskew.release$_DFF_P_ VDD ) + USE POWER ;
    - VSS ( PIN VSS ) + USE GROUND ;
END SPECIALNETS
NETS 2 ;
    - ck_core ( PIN ck_core ) ( u_deskew.release$_DFF_P_ CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
END NETS
END DESIGN
