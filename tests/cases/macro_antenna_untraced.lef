VERSION 5.4 ;
NAMESCASESENSITIVE ON ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS
MACRO latch_macro
   CLASS BLOCK ;
   SIZE 10.0 BY 10.0 ;
   PIN d
      DIRECTION INPUT ;
      PORT
         LAYER met4 ;
         RECT  1.0 0.0 1.38 1.06 ;
      END
   END d
   PIN bypass
      DIRECTION INPUT ;
      PORT
         LAYER met4 ;
         RECT  3.0 0.0 3.38 1.06 ;
      END
   END bypass
   PIN enable
      DIRECTION INPUT ;
      PORT
         LAYER met4 ;
         RECT  5.0 0.0 5.38 1.06 ;
      END
   END enable
   PIN q
      DIRECTION OUTPUT ;
      PORT
         LAYER met4 ;
         RECT  7.0 0.0 7.38 1.06 ;
      END
   END q
END latch_macro
END LIBRARY
