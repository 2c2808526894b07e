# Bad input of the feed-point generator: the M9 straps of the first
# layouts, one pair in 21.6 um, under which some bumps find no strap of
# their rail. Cut down from a floorplan DEF to its die and M9 straps.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN svct ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 391014 197640 ) ;
SPECIALNETS 2 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED M9 1600 + SHAPE STRIPE ( 376560 2151 ) ( 376560 195489 )
  NEW M9 1600 + SHAPE STRIPE ( 354960 2151 ) ( 354960 195489 )
  NEW M9 1600 + SHAPE STRIPE ( 333360 2151 ) ( 333360 195489 )
  NEW M9 1600 + SHAPE STRIPE ( 311760 2151 ) ( 311760 195489 )
  NEW M9 1600 + SHAPE STRIPE ( 290160 2151 ) ( 290160 195489 )
  NEW M9 1600 + SHAPE STRIPE ( 268560 2151 ) ( 268560 195489 )
  NEW M9 1600 + SHAPE STRIPE ( 246960 2151 ) ( 246960 195489 )
  NEW M9 1600 + SHAPE STRIPE ( 225360 2151 ) ( 225360 195489 )
  NEW M9 1600 + SHAPE STRIPE ( 203760 2151 ) ( 203760 195489 )
  NEW M9 1600 + SHAPE STRIPE ( 182160 2151 ) ( 182160 195489 )
  NEW M9 1600 + SHAPE STRIPE ( 160560 2151 ) ( 160560 195489 )
  NEW M9 1600 + SHAPE STRIPE ( 138960 2151 ) ( 138960 195489 )
  NEW M9 1600 + SHAPE STRIPE ( 117360 2151 ) ( 117360 195489 )
  NEW M9 1600 + SHAPE STRIPE ( 95760 2151 ) ( 95760 195489 )
  NEW M9 1600 + SHAPE STRIPE ( 74160 2151 ) ( 74160 195489 )
  NEW M9 1600 + SHAPE STRIPE ( 52560 2151 ) ( 52560 195489 )
  NEW M9 1600 + SHAPE STRIPE ( 30960 2151 ) ( 30960 195489 )
  NEW M9 1600 + SHAPE STRIPE ( 9360 2151 ) ( 9360 195489 )
  ;
- VSS ( * VSS ) + USE GROUND
  + ROUTED M9 1600 + SHAPE STRIPE ( 373360 2151 ) ( 373360 195489 )
  NEW M9 1600 + SHAPE STRIPE ( 351760 2151 ) ( 351760 195489 )
  NEW M9 1600 + SHAPE STRIPE ( 330160 2151 ) ( 330160 195489 )
  NEW M9 1600 + SHAPE STRIPE ( 308560 2151 ) ( 308560 195489 )
  NEW M9 1600 + SHAPE STRIPE ( 286960 2151 ) ( 286960 195489 )
  NEW M9 1600 + SHAPE STRIPE ( 265360 2151 ) ( 265360 195489 )
  NEW M9 1600 + SHAPE STRIPE ( 243760 2151 ) ( 243760 195489 )
  NEW M9 1600 + SHAPE STRIPE ( 222160 2151 ) ( 222160 195489 )
  NEW M9 1600 + SHAPE STRIPE ( 200560 2151 ) ( 200560 195489 )
  NEW M9 1600 + SHAPE STRIPE ( 178960 2151 ) ( 178960 195489 )
  NEW M9 1600 + SHAPE STRIPE ( 157360 2151 ) ( 157360 195489 )
  NEW M9 1600 + SHAPE STRIPE ( 135760 2151 ) ( 135760 195489 )
  NEW M9 1600 + SHAPE STRIPE ( 114160 2151 ) ( 114160 195489 )
  NEW M9 1600 + SHAPE STRIPE ( 92560 2151 ) ( 92560 195489 )
  NEW M9 1600 + SHAPE STRIPE ( 70960 2151 ) ( 70960 195489 )
  NEW M9 1600 + SHAPE STRIPE ( 49360 2151 ) ( 49360 195489 )
  NEW M9 1600 + SHAPE STRIPE ( 27760 2151 ) ( 27760 195489 )
  NEW M9 1600 + SHAPE STRIPE ( 6160 2151 ) ( 6160 195489 )
  ;
END SPECIALNETS
END DESIGN
