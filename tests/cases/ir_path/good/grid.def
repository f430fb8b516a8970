VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
VIAS 1 ;
    - via8_9_1600_1600_2_2_114_114 + VIARULE M9_M8 + CUTSIZE 40 40  + LAYERS M8 V8 M9  + CUTSPACING 74 74  + ROWCOL 2 2  ;
END VIAS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED M8 1000 + SHAPE STRIPE ( 0 10000 ) ( 20000 10000 )
      NEW M9 1000 + SHAPE STRIPE ( 2000 0 ) ( 2000 20000 )
      NEW M8 0 + SHAPE STRIPE ( 2000 10000 ) via8_9_1600_1600_2_2_114_114 ;
END SPECIALNETS
END DESIGN
