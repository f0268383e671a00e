# stand-in cell of 291.6 um2 that gives the small partition cases the area of the placed logic
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO floorplan_bulk
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 27.000 BY 10.800 ;
  SYMMETRY X Y ;
END floorplan_bulk

END LIBRARY
