VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN balsamroot ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 24320 12960 ) ;
COMPONENTS 10 ;
    - tap_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 2160 2160 ) N ;
    - buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 3240 2160 ) N ;
    - buffer_1 BUFx2_ASAP7_75t_L + PLACED ( 4320 2160 ) N ;
    - inverter_0 INVx1_ASAP7_75t_R + PLACED ( 5400 2160 ) N ;
    - inverter_1 INVx1_ASAP7_75t_SL + PLACED ( 6480 2160 ) N ;
    - nand_0 NAND2xp5_ASAP7_75t_SL + PLACED ( 7560 2160 ) N ;
    - nand_1 NAND2xp5_ASAP7_75t_R + PLACED ( 8640 2160 ) N ;
    - flop_0 SDFHx1_ASAP7_75t_SL + PLACED ( 3240 2430 ) FS ;
    - flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 9720 2430 ) FS ;
    - xor_0 XOR2xp5_ASAP7_75t_SL + PLACED ( 12960 2160 ) N ;
END COMPONENTS
END DESIGN
