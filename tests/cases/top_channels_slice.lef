VERSION 5.8 ;
MACRO dir_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 138.024 BY 221.13 ;
  SYMMETRY X Y ;
END dir_slice
END LIBRARY
