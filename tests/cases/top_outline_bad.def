VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ess_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 530064 300240 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 9816 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_lane0 ess_lane + FIXED ( 0 150120 ) N ;
    - u_lane1 ess_lane + FIXED ( 261360 150120 ) N ;
    - u_lane2 ess_lane + FIXED ( 0 0 ) FS ;
    - u_lane3 ess_lane + FIXED ( 261360 0 ) FS ;
END COMPONENTS
END DESIGN
