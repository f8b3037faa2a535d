VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN andover_chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1200000 1200000 ) ;

ROW ROW_0 CoreSite 100320 100800 N DO 2000 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 100320 1000620 FS DO 2000 BY 1 STEP 480 0 ;

COMPONENTS 4 ;
- u_core/g_link[0].u_fifo.g_macro[0].u_sram.u_macro RM_IHPSG13_2P_1024x32_c2_bm_bist + FIXED ( 110000 110000 ) N ;
- u_core/g_link[0].u_fifo.g_macro[1].u_sram.u_macro RM_IHPSG13_2P_1024x32_c2_bm_bist + FIXED ( 110000 500000 ) N ;
- u_core/_1000_ sg13g2_dfrbpq_1 + PLACED ( 100320 100800 ) N ;
- u_core/_1001_ sg13g2_nand2_1 + PLACED ( 120000 100800 ) N ;
END COMPONENTS

END DESIGN
