VERSION 5.8 ;

MACRO rx_module
  CLASS BLOCK ;
  SIZE 115.992 BY 73.44 ;
END rx_module

END LIBRARY
