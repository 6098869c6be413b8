# M9 straps 1 um off the top's grid: a bad input of the bump feed point check
VERSION 5.8 ;
DESIGN wcb_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 238572 190890 ) ;
SPECIALNETS 2 ;
    - VSS  ( * VSS ) + USE GROUND
      + ROUTED M9 2000 + SHAPE STRIPE ( 2500 -9 ) ( 2500 190899 )
      NEW M9 2000 + SHAPE STRIPE ( 8500 -9 ) ( 8500 190899 )
      NEW M9 2000 + SHAPE STRIPE ( 14500 -9 ) ( 14500 190899 )
      NEW M9 2000 + SHAPE STRIPE ( 20500 -9 ) ( 20500 190899 )
      NEW M9 2000 + SHAPE STRIPE ( 26500 -9 ) ( 26500 190899 )
      NEW M9 2000 + SHAPE STRIPE ( 32500 -9 ) ( 32500 190899 )
      NEW M9 2000 + SHAPE STRIPE ( 38500 -9 ) ( 38500 190899 )
      NEW M9 2000 + SHAPE STRIPE ( 44500 -9 ) ( 44500 190899 )
      NEW M9 2000 + SHAPE STRIPE ( 50500 -9 ) ( 50500 190899 )
      NEW M9 2000 + SHAPE STRIPE ( 56500 -9 ) ( 56500 190899 )
      NEW M9 2000 + SHAPE STRIPE ( 62500 -9 ) ( 62500 190899 )
      NEW M9 2000 + SHAPE STRIPE ( 68500 -9 ) ( 68500 190899 )
      NEW M9 2000 + SHAPE STRIPE ( 74500 -9 ) ( 74500 190899 )
      NEW M9 2000 + SHAPE STRIPE ( 80500 -9 ) ( 80500 190899 )
      NEW M9 2000 + SHAPE STRIPE ( 86500 -9 ) ( 86500 190899 )
      NEW M9 2000 + SHAPE STRIPE ( 92500 -9 ) ( 92500 190899 )
      NEW M9 2000 + SHAPE STRIPE ( 98500 -9 ) ( 98500 190899 )
      NEW M9 2000 + SHAPE STRIPE ( 104500 -9 ) ( 104500 190899 )
      NEW M9 2000 + SHAPE STRIPE ( 110500 -9 ) ( 110500 190899 )
      NEW M9 2000 + SHAPE STRIPE ( 116500 -9 ) ( 116500 190899 )
      NEW M9 2000 + SHAPE STRIPE ( 122500 -9 ) ( 122500 190899 )
      NEW M9 2000 + SHAPE STRIPE ( 128500 -9 ) ( 128500 190899 )
      NEW M9 2000 + SHAPE STRIPE ( 134500 -9 ) ( 134500 190899 )
      NEW M9 2000 + SHAPE STRIPE ( 140500 -9 ) ( 140500 190899 )
      NEW M9 2000 + SHAPE STRIPE ( 146500 -9 ) ( 146500 190899 )
      NEW M9 2000 + SHAPE STRIPE ( 152500 -9 ) ( 152500 190899 )
      NEW M9 2000 + SHAPE STRIPE ( 158500 -9 ) ( 158500 190899 )
      NEW M9 2000 + SHAPE STRIPE ( 164500 -9 ) ( 164500 190899 )
      NEW M9 2000 + SHAPE STRIPE ( 170500 -9 ) ( 170500 190899 )
      NEW M9 2000 + SHAPE STRIPE ( 176500 -9 ) ( 176500 190899 )
      NEW M9 2000 + SHAPE STRIPE ( 182500 -9 ) ( 182500 190899 )
      NEW M9 2000 + SHAPE STRIPE ( 188500 -9 ) ( 188500 190899 )
      NEW M9 2000 + SHAPE STRIPE ( 194500 -9 ) ( 194500 190899 )
      NEW M9 2000 + SHAPE STRIPE ( 200500 -9 ) ( 200500 190899 )
      NEW M9 2000 + SHAPE STRIPE ( 206500 -9 ) ( 206500 190899 )
      NEW M9 2000 + SHAPE STRIPE ( 212500 -9 ) ( 212500 190899 )
      NEW M9 2000 + SHAPE STRIPE ( 218500 -9 ) ( 218500 190899 )
      NEW M9 2000 + SHAPE STRIPE ( 224500 -9 ) ( 224500 190899 )
      NEW M9 2000 + SHAPE STRIPE ( 230500 -9 ) ( 230500 190899 )
      NEW M9 2000 + SHAPE STRIPE ( 236500 -9 ) ( 236500 190899 ) ;
    - VDD  ( * VDD ) + USE POWER
      + ROUTED M9 2000 + SHAPE STRIPE ( 5500 -9 ) ( 5500 190899 )
      NEW M9 2000 + SHAPE STRIPE ( 11500 -9 ) ( 11500 190899 )
      NEW M9 2000 + SHAPE STRIPE ( 17500 -9 ) ( 17500 190899 )
      NEW M9 2000 + SHAPE STRIPE ( 23500 -9 ) ( 23500 190899 )
      NEW M9 2000 + SHAPE STRIPE ( 29500 -9 ) ( 29500 190899 )
      NEW M9 2000 + SHAPE STRIPE ( 35500 -9 ) ( 35500 190899 )
      NEW M9 2000 + SHAPE STRIPE ( 41500 -9 ) ( 41500 190899 )
      NEW M9 2000 + SHAPE STRIPE ( 47500 -9 ) ( 47500 190899 )
      NEW M9 2000 + SHAPE STRIPE ( 53500 -9 ) ( 53500 190899 )
      NEW M9 2000 + SHAPE STRIPE ( 59500 -9 ) ( 59500 190899 )
      NEW M9 2000 + SHAPE STRIPE ( 65500 -9 ) ( 65500 190899 )
      NEW M9 2000 + SHAPE STRIPE ( 71500 -9 ) ( 71500 190899 )
      NEW M9 2000 + SHAPE STRIPE ( 77500 -9 ) ( 77500 190899 )
      NEW M9 2000 + SHAPE STRIPE ( 83500 -9 ) ( 83500 190899 )
      NEW M9 2000 + SHAPE STRIPE ( 89500 -9 ) ( 89500 190899 )
      NEW M9 2000 + SHAPE STRIPE ( 95500 -9 ) ( 95500 190899 )
      NEW M9 2000 + SHAPE STRIPE ( 101500 -9 ) ( 101500 190899 )
      NEW M9 2000 + SHAPE STRIPE ( 107500 -9 ) ( 107500 190899 )
      NEW M9 2000 + SHAPE STRIPE ( 113500 -9 ) ( 113500 190899 )
      NEW M9 2000 + SHAPE STRIPE ( 119500 -9 ) ( 119500 190899 )
      NEW M9 2000 + SHAPE STRIPE ( 125500 -9 ) ( 125500 190899 )
      NEW M9 2000 + SHAPE STRIPE ( 131500 -9 ) ( 131500 190899 )
      NEW M9 2000 + SHAPE STRIPE ( 137500 -9 ) ( 137500 190899 )
      NEW M9 2000 + SHAPE STRIPE ( 143500 -9 ) ( 143500 190899 )
      NEW M9 2000 + SHAPE STRIPE ( 149500 -9 ) ( 149500 190899 )
      NEW M9 2000 + SHAPE STRIPE ( 155500 -9 ) ( 155500 190899 )
      NEW M9 2000 + SHAPE STRIPE ( 161500 -9 ) ( 161500 190899 )
      NEW M9 2000 + SHAPE STRIPE ( 167500 -9 ) ( 167500 190899 )
      NEW M9 2000 + SHAPE STRIPE ( 173500 -9 ) ( 173500 190899 )
      NEW M9 2000 + SHAPE STRIPE ( 179500 -9 ) ( 179500 190899 )
      NEW M9 2000 + SHAPE STRIPE ( 185500 -9 ) ( 185500 190899 )
      NEW M9 2000 + SHAPE STRIPE ( 191500 -9 ) ( 191500 190899 )
      NEW M9 2000 + SHAPE STRIPE ( 197500 -9 ) ( 197500 190899 )
      NEW M9 2000 + SHAPE STRIPE ( 203500 -9 ) ( 203500 190899 )
      NEW M9 2000 + SHAPE STRIPE ( 209500 -9 ) ( 209500 190899 )
      NEW M9 2000 + SHAPE STRIPE ( 215500 -9 ) ( 215500 190899 )
      NEW M9 2000 + SHAPE STRIPE ( 221500 -9 ) ( 221500 190899 )
      NEW M9 2000 + SHAPE STRIPE ( 227500 -9 ) ( 227500 190899 )
      NEW M9 2000 + SHAPE STRIPE ( 233500 -9 ) ( 233500 190899 ) ;
END SPECIALNETS
END DESIGN
