VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO dma_translator
  FOREIGN dma_translator 0 0 ;
  CLASS BLOCK ;
  SIZE 196 BY 281 ;
  PIN iommu_req_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  150.012 182.42 150.036 182.62 ;
    END
  END iommu_req_valid
  OBS
    LAYER M1 ;
     RECT  0 0 196 281 ;
    LAYER M5 ;
     RECT  0 0 196 281 ;
  END
END dma_translator
END LIBRARY
