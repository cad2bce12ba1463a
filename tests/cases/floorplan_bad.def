VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tambourin ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5397600 1097300 ) ;
ROW ROW_0 CoreSite 20160 22680 N DO 11161 BY 1 STEP 480 0 ;
ROW ROW_272 CoreSite 20160 1050840 FS DO 11161 BY 1 STEP 480 0 ;
COMPONENTS 15 ;
    - u_core_domain.g_beam\[0\].u_memory.g_macro\[0\].u_sram.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + PLACED ( 2099520 863280 ) N ;
    - u_core_domain.g_beam\[0\].u_memory.g_macro\[1\].u_sram.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + PLACED ( 2099520 22680 ) FS ;
    - u_core_domain.g_beam\[1\].u_memory.g_macro\[0\].u_sram.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + PLACED ( 2924000 863280 ) N ;
    - u_core_domain.g_beam\[1\].u_memory.g_macro\[1\].u_sram.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + PLACED ( 2924000 22680 ) N ;
    - u_core_domain.g_beam\[2\].u_memory.g_macro\[0\].u_sram.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + PLACED ( 3758480 863280 ) N ;
    - u_core_domain.g_beam\[2\].u_memory.g_macro\[1\].u_sram.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + PLACED ( 3748480 22680 ) FS ;
    - u_core_domain.g_beam\[3\].u_memory.g_macro\[0\].u_sram.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + PLACED ( 4572960 863280 ) N ;
    - u_core_domain.g_beam\[3\].u_memory.g_macro\[1\].u_sram.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + PLACED ( 4572960 22680 ) FS ;
    - u_output_fifo.g_macro\[0\].u_sram.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + PLACED ( 20160 22680 ) FS ;
    - u_output_fifo.g_macro\[1\].u_sram.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + PLACED ( 745650 22680 ) FS ;
    - u_core_domain.u_packer.data_reg\[0\] sg13g2_sdfrbpq_1 + PLACED ( 300000 500000 ) N ;
    - u_sample_domain.u_beam_input.data_reg\[0\] sg13g2_sdfrbpq_1 + PLACED ( 320000 500000 ) N ;
    - u_input_fifo.g_read_sync\[0\].u_sync.first_stage_reg sg13g2_sdfrbpq_1 + PLACED ( 340000 500000 ) N ;
    - u_core_domain.u_dispatcher.g1 sg13g2_inv_1 + PLACED ( 2199520 853280 ) N ;
    - u_core_clock.u_gate.u_cell sg13g2_slgcp_1 + PLACED ( 2500000 500000 ) N ;
END COMPONENTS
PINS 6 ;
    - cclk + NET cclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -150 -1000 ) ( 150 1000 )
        + PLACED ( 0 500000 ) N ;
    - sclk + NET sclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -1000 ) ( 150 1000 )
        + PLACED ( 100000 1076300 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -150 -1000 ) ( 150 1000 )
        + PLACED ( 5396600 400000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -150 -1000 ) ( 150 1000 )
        + PLACED ( 5396600 420000 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -150 -1000 ) ( 150 1000 )
        + PLACED ( 5396600 440000 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -1000 ) ( 150 1000 )
        + PLACED ( 2500000 1076300 ) N ;
END PINS
NETS 7 ;
    - cclk ( PIN cclk ) ( u_core_domain.u_packer.data_reg\[0\] CLK ) ( u_input_fifo.g_read_sync\[0\].u_sync.first_stage_reg CLK ) + USE SIGNAL ;
    - sclk ( PIN sclk ) ( u_sample_domain.u_beam_input.data_reg\[0\] CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_core_domain.u_packer.data_reg\[0\] SCD ) + USE SIGNAL ;
    - chain0 ( u_core_domain.u_packer.data_reg\[0\] Q ) ( u_sample_domain.u_beam_input.data_reg\[0\] SCD ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_sample_domain.u_beam_input.data_reg\[0\] Q ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_input_fifo.g_read_sync\[0\].u_sync.first_stage_reg SCD ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( u_input_fifo.g_read_sync\[0\].u_sync.first_stage_reg Q ) + USE SIGNAL ;
END NETS
END DESIGN
