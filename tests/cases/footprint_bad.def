VERSION 5.8 ;
DESIGN tambourin ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5443200 1088640 ) ;
COMPONENTS 2 ;
    - u_core_domain.g_beam\[0\].u_memory.g_macro\[0\].u_sram.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 2145120 870840 ) N ;
    - u_core_domain.g_beam\[0\].u_memory.g_macro\[1\].u_sram.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 2145120 22680 ) FS ;
END COMPONENTS
PINS 3 ;
    - cclk + NET cclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -1000 -150 ) ( 1000 150 )
        + PLACED ( 1000 661920 ) N ;
    - sclk + NET sclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -1000 ) ( 150 1000 )
        + PLACED ( 57120 1087640 ) N ;
    - spare_in + NET spare_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -1000 -150 ) ( 1000 150 )
        + PLACED ( 1000 400000 ) N ;
END PINS
END DESIGN
