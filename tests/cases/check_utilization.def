VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN reduce_frontend ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 52002 184260 ) ;
ROW ROW_0 asap7sc7p5t 756 540 N DO 935 BY 1 STEP 54 0 ;
ROW ROW_677 asap7sc7p5t 756 183330 FS DO 935 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_directory.u_sram_a.u_macro fakeram7_256x34 + FIXED ( 756 71040 ) FN ;
    - u_directory.u_sram_b.u_macro fakeram7_256x34 + FIXED ( 16200 71040 ) N ;
END COMPONENTS
END DESIGN
