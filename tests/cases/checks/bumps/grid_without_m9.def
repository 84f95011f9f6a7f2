VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tseq_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 278208 155520 ) ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M8 1600 + SHAPE STRIPE ( 1071 4000 ) ( 277137 4000 )
      NEW M8 1600 + SHAPE STRIPE ( 1071 16000 ) ( 277137 16000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M8 1600 + SHAPE STRIPE ( 1071 7200 ) ( 277137 7200 )
      NEW M8 1600 + SHAPE STRIPE ( 1071 19200 ) ( 277137 19200 ) ;
END SPECIALNETS
END DESIGN
