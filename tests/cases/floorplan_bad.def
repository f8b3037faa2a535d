VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN andover_chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3100000 3100000 ) ;

ROW ROW_0 CoreSite 334560 336420 N DO 5063 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 334560 2763180 FS DO 5063 BY 1 STEP 480 0 ;

COMPONENTS 12 ;
- u_core/u_link0/u_fifo/u_sram_0/u_macro RM_IHPSG13_2P_1024x32_c2_bm_bist + FIXED ( 634560 2091050 ) FS ;
- u_core/u_link0/u_fifo/u_sram_1/u_macro RM_IHPSG13_2P_1024x32_c2_bm_bist + FIXED ( 634560 1595680 ) FS ;
- u_core/u_link1/u_fifo/u_sram_0/u_macro RM_IHPSG13_2P_1024x32_c2_bm_bist + FIXED ( 634560 1131790 ) N ;
- u_core/u_link1/u_fifo/u_sram_1/u_macro RM_IHPSG13_2P_1024x32_c2_bm_bist + FIXED ( 634560 636420 ) FS ;
- u_core/u_link2/u_fifo/u_sram_0/u_macro RM_IHPSG13_2P_1024x32_c2_bm_bist + FIXED ( 1379560 1131790 ) N ;
- u_core/u_link2/u_fifo/u_sram_1/u_macro RM_IHPSG13_2P_1024x32_c2_bm_bist + FIXED ( 1379560 636420 ) FS ;
- u_core/u_link3/u_fifo/u_sram_0/u_macro RM_IHPSG13_2P_1024x32_c2_bm_bist + FIXED ( 1379560 2091050 ) N ;
- u_core/u_link3/u_fifo/u_sram_1/u_macro RM_IHPSG13_2P_1024x32_c2_bm_bist + FIXED ( 1379560 1800000 ) FS ;
- u_pad_core_clk sg13g2_IOPadIn + FIXED ( 2780000 1500000 ) E ;
- u_pad_link_clk sg13g2_IOPadIn + FIXED ( 140000 1510000 ) W ;
- u_pad_vdd_west_0 sg13g2_IOPadVdd + FIXED ( 140000 1590000 ) W ;
- u_pad_out0_clk sg13g2_IOPadOut16mA + FIXED ( 2780000 2000000 ) E ;
END COMPONENTS

END DESIGN
