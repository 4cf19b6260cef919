VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO wqe_bank
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 88.938 BY 182.52 ;
END wqe_bank

MACRO wqe_fetch
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 82.188 BY 293.22 ;
END wqe_fetch

END LIBRARY
