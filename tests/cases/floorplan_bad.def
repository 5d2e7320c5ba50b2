VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN axm_demod ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3636000 895860 ) ;
ROW ROW_0 CoreSite 20160 22680 N DO 7491 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 20160 869400 N DO 7491 BY 1 STEP 480 0 ;
COMPONENTS 2 ;
    - u_burst_buffer/u_bb0/u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 1709760 681840 ) FS ;
    - u_output_buffer/u_ob0/u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + PLACED ( 220320 22680 ) N + HALO 20000 0 20000 10000 ;
END COMPONENTS
PINS 4 ;
    - ch_valid + NET ch_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 100 400000 ) N ;
    - clk_a + NET clk_a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 100 300000 ) N ;
    - reg_req + NET reg_req + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 100 320000 ) N ;
    - clk_b + NET clk_b + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -100 -100 ) ( 100 100 )
        + PLACED ( 100 340000 ) N ;
END PINS
NETS 4 ;
    - ch_valid ( PIN ch_valid ) ;
    - clk_a ( PIN clk_a ) ;
    - reg_req ( PIN reg_req ) ;
    - clk_b ( PIN clk_b ) ;
END NETS
END DESIGN
