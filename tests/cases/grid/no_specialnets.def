VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mysore_vlpi ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 214164 144720 ) ;
ROW ROW_0 asap7sc7p5t 1080 2160 N DO 3926 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 2430 FS DO 3926 BY 1 STEP 54 0 ;

VIAS 0 ;
END VIAS

COMPONENTS 2 ;
    - u_vpe.u_vpe_way1.u_macro fakeram_256x64 + FIXED ( 1080 58464 ) FN ;
    - u_cfg.u_cfg_tag.u_macro fakeram7_256x34 + FIXED ( 24388 58464 ) N ;
END COMPONENTS

# The grid is left out: a DEF without its supply shapes must not give a report.
NETS 0 ;
END NETS

END DESIGN
