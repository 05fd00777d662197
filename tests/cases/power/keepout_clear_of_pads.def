VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mysore_vlpi ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 232146 161520 ) ;

BLOCKAGES 1 ;
    - PLACEMENT RECT ( 207146 136520 ) ( 232146 161520 ) ;
END BLOCKAGES

SPECIALNETS 2 ;
- VDD ( * VDD ) + USE POWER
  ROUTED M9 2000 + SHAPE STRIPE ( 220312 0 ) ( 220312 161520 )
  NEW M9 2000 + SHAPE STRIPE ( 226562 0 ) ( 226562 161520 ) ;
- VSS ( * VSS ) + USE GROUND
  ROUTED M9 2000 + SHAPE STRIPE ( 217187 0 ) ( 217187 161520 )
  NEW M9 2000 + SHAPE STRIPE ( 223437 0 ) ( 223437 161520 )
  NEW M9 2000 + SHAPE STRIPE ( 229687 0 ) ( 229687 161520 ) ;
END SPECIALNETS

END DESIGN
