# VDD and VSS straps on M9 every 12 um, not where the final layout has them, so the configuration's feed points miss them
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ire_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 486972 389610 ) ;

SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 2000 + SHAPE STRIPE ( 3000 0 ) ( 3000 389610 )
      NEW M9 2000 + SHAPE STRIPE ( 15000 0 ) ( 15000 389610 )
      NEW M9 2000 + SHAPE STRIPE ( 27000 0 ) ( 27000 389610 )
      NEW M9 2000 + SHAPE STRIPE ( 39000 0 ) ( 39000 389610 )
      NEW M9 2000 + SHAPE STRIPE ( 51000 0 ) ( 51000 389610 )
      NEW M9 2000 + SHAPE STRIPE ( 63000 0 ) ( 63000 389610 )
      NEW M9 2000 + SHAPE STRIPE ( 75000 0 ) ( 75000 389610 )
      NEW M9 2000 + SHAPE STRIPE ( 87000 0 ) ( 87000 389610 )
      NEW M9 2000 + SHAPE STRIPE ( 99000 0 ) ( 99000 389610 )
      NEW M9 2000 + SHAPE STRIPE ( 111000 0 ) ( 111000 389610 )
      NEW M9 2000 + SHAPE STRIPE ( 123000 0 ) ( 123000 389610 )
      NEW M9 2000 + SHAPE STRIPE ( 135000 0 ) ( 135000 389610 )
      NEW M9 2000 + SHAPE STRIPE ( 147000 0 ) ( 147000 389610 )
      NEW M9 2000 + SHAPE STRIPE ( 159000 0 ) ( 159000 389610 )
      NEW M9 2000 + SHAPE STRIPE ( 171000 0 ) ( 171000 389610 )
      NEW M9 2000 + SHAPE STRIPE ( 183000 0 ) ( 183000 389610 )
      NEW M9 2000 + SHAPE STRIPE ( 195000 0 ) ( 195000 389610 )
      NEW M9 2000 + SHAPE STRIPE ( 207000 0 ) ( 207000 389610 )
      NEW M9 2000 + SHAPE STRIPE ( 219000 0 ) ( 219000 389610 )
      NEW M9 2000 + SHAPE STRIPE ( 231000 0 ) ( 231000 389610 )
      NEW M9 2000 + SHAPE STRIPE ( 243000 0 ) ( 243000 389610 )
      NEW M9 2000 + SHAPE STRIPE ( 255000 0 ) ( 255000 389610 )
      NEW M9 2000 + SHAPE STRIPE ( 267000 0 ) ( 267000 389610 )
      NEW M9 2000 + SHAPE STRIPE ( 279000 0 ) ( 279000 389610 )
      NEW M9 2000 + SHAPE STRIPE ( 291000 0 ) ( 291000 389610 )
      NEW M9 2000 + SHAPE STRIPE ( 303000 0 ) ( 303000 389610 )
      NEW M9 2000 + SHAPE STRIPE ( 315000 0 ) ( 315000 389610 )
      NEW M9 2000 + SHAPE STRIPE ( 327000 0 ) ( 327000 389610 )
      NEW M9 2000 + SHAPE STRIPE ( 339000 0 ) ( 339000 389610 )
      NEW M9 2000 + SHAPE STRIPE ( 351000 0 ) ( 351000 389610 )
      NEW M9 2000 + SHAPE STRIPE ( 363000 0 ) ( 363000 389610 )
      NEW M9 2000 + SHAPE STRIPE ( 375000 0 ) ( 375000 389610 )
      NEW M9 2000 + SHAPE STRIPE ( 387000 0 ) ( 387000 389610 )
      NEW M9 2000 + SHAPE STRIPE ( 399000 0 ) ( 399000 389610 )
      NEW M9 2000 + SHAPE STRIPE ( 411000 0 ) ( 411000 389610 )
      NEW M9 2000 + SHAPE STRIPE ( 423000 0 ) ( 423000 389610 )
      NEW M9 2000 + SHAPE STRIPE ( 435000 0 ) ( 435000 389610 )
      NEW M9 2000 + SHAPE STRIPE ( 447000 0 ) ( 447000 389610 )
      NEW M9 2000 + SHAPE STRIPE ( 459000 0 ) ( 459000 389610 )
      NEW M9 2000 + SHAPE STRIPE ( 471000 0 ) ( 471000 389610 )
      NEW M9 2000 + SHAPE STRIPE ( 483000 0 ) ( 483000 389610 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M9 2000 + SHAPE STRIPE ( 6000 0 ) ( 6000 389610 )
      NEW M9 2000 + SHAPE STRIPE ( 18000 0 ) ( 18000 389610 )
      NEW M9 2000 + SHAPE STRIPE ( 30000 0 ) ( 30000 389610 )
      NEW M9 2000 + SHAPE STRIPE ( 42000 0 ) ( 42000 389610 )
      NEW M9 2000 + SHAPE STRIPE ( 54000 0 ) ( 54000 389610 )
      NEW M9 2000 + SHAPE STRIPE ( 66000 0 ) ( 66000 389610 )
      NEW M9 2000 + SHAPE STRIPE ( 78000 0 ) ( 78000 389610 )
      NEW M9 2000 + SHAPE STRIPE ( 90000 0 ) ( 90000 389610 )
      NEW M9 2000 + SHAPE STRIPE ( 102000 0 ) ( 102000 389610 )
      NEW M9 2000 + SHAPE STRIPE ( 114000 0 ) ( 114000 389610 )
      NEW M9 2000 + SHAPE STRIPE ( 126000 0 ) ( 126000 389610 )
      NEW M9 2000 + SHAPE STRIPE ( 138000 0 ) ( 138000 389610 )
      NEW M9 2000 + SHAPE STRIPE ( 150000 0 ) ( 150000 389610 )
      NEW M9 2000 + SHAPE STRIPE ( 162000 0 ) ( 162000 389610 )
      NEW M9 2000 + SHAPE STRIPE ( 174000 0 ) ( 174000 389610 )
      NEW M9 2000 + SHAPE STRIPE ( 186000 0 ) ( 186000 389610 )
      NEW M9 2000 + SHAPE STRIPE ( 198000 0 ) ( 198000 389610 )
      NEW M9 2000 + SHAPE STRIPE ( 210000 0 ) ( 210000 389610 )
      NEW M9 2000 + SHAPE STRIPE ( 222000 0 ) ( 222000 389610 )
      NEW M9 2000 + SHAPE STRIPE ( 234000 0 ) ( 234000 389610 )
      NEW M9 2000 + SHAPE STRIPE ( 246000 0 ) ( 246000 389610 )
      NEW M9 2000 + SHAPE STRIPE ( 258000 0 ) ( 258000 389610 )
      NEW M9 2000 + SHAPE STRIPE ( 270000 0 ) ( 270000 389610 )
      NEW M9 2000 + SHAPE STRIPE ( 282000 0 ) ( 282000 389610 )
      NEW M9 2000 + SHAPE STRIPE ( 294000 0 ) ( 294000 389610 )
      NEW M9 2000 + SHAPE STRIPE ( 306000 0 ) ( 306000 389610 )
      NEW M9 2000 + SHAPE STRIPE ( 318000 0 ) ( 318000 389610 )
      NEW M9 2000 + SHAPE STRIPE ( 330000 0 ) ( 330000 389610 )
      NEW M9 2000 + SHAPE STRIPE ( 342000 0 ) ( 342000 389610 )
      NEW M9 2000 + SHAPE STRIPE ( 354000 0 ) ( 354000 389610 )
      NEW M9 2000 + SHAPE STRIPE ( 366000 0 ) ( 366000 389610 )
      NEW M9 2000 + SHAPE STRIPE ( 378000 0 ) ( 378000 389610 )
      NEW M9 2000 + SHAPE STRIPE ( 390000 0 ) ( 390000 389610 )
      NEW M9 2000 + SHAPE STRIPE ( 402000 0 ) ( 402000 389610 )
      NEW M9 2000 + SHAPE STRIPE ( 414000 0 ) ( 414000 389610 )
      NEW M9 2000 + SHAPE STRIPE ( 426000 0 ) ( 426000 389610 )
      NEW M9 2000 + SHAPE STRIPE ( 438000 0 ) ( 438000 389610 )
      NEW M9 2000 + SHAPE STRIPE ( 450000 0 ) ( 450000 389610 )
      NEW M9 2000 + SHAPE STRIPE ( 462000 0 ) ( 462000 389610 )
      NEW M9 2000 + SHAPE STRIPE ( 474000 0 ) ( 474000 389610 ) ;
END SPECIALNETS

END DESIGN
