# Droop and temperature sensor abstract
# Signal pins sit on M6 at the north edge and the supply pins on M7, because M1 to M5 are kept out over the whole cell.
VERSION 5.7 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO droop_temp_sensor
  CLASS BLOCK ;
  FOREIGN droop_temp_sensor 0 0 ;
  ORIGIN 0 0 ;
  SIZE 12.000 BY 12.000 ;
  SYMMETRY X Y ;
  PIN CLK
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M6 ;
        RECT 1.184 11.680 1.472 11.840 ;
    END
  END CLK
  PIN CODE[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 2.016 11.680 2.304 11.840 ;
    END
  END CODE[0]
  PIN CODE[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 2.848 11.680 3.136 11.840 ;
    END
  END CODE[1]
  PIN CODE[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 3.680 11.680 3.968 11.840 ;
    END
  END CODE[2]
  PIN CODE[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 4.512 11.680 4.800 11.840 ;
    END
  END CODE[3]
  PIN CODE[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 5.344 11.680 5.632 11.840 ;
    END
  END CODE[4]
  PIN CODE[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 6.176 11.680 6.464 11.840 ;
    END
  END CODE[5]
  PIN CODE[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 7.008 11.680 7.296 11.840 ;
    END
  END CODE[6]
  PIN CODE[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 7.840 11.680 8.128 11.840 ;
    END
  END CODE[7]
  PIN CODE[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 8.672 11.680 8.960 11.840 ;
    END
  END CODE[8]
  PIN CODE[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 9.504 11.680 9.792 11.840 ;
    END
  END CODE[9]
  PIN ALARM
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 10.336 11.680 10.624 11.840 ;
    END
  END ALARM
  PIN VDD_SNS
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT 2.944 0.512 3.488 11.008 ;
    END
  END VDD_SNS
  PIN VSS_SNS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT 8.512 0.512 9.056 11.008 ;
    END
  END VSS_SNS
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 12.000 12.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 12.000 12.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 12.000 12.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 12.000 12.000 ;
    LAYER M5 ;
      RECT 0.000 0.000 12.000 12.000 ;
    LAYER V1 ;
      RECT 0.000 0.000 12.000 12.000 ;
    LAYER V2 ;
      RECT 0.000 0.000 12.000 12.000 ;
    LAYER V3 ;
      RECT 0.000 0.000 12.000 12.000 ;
    LAYER V4 ;
      RECT 0.000 0.000 12.000 12.000 ;
    LAYER V5 ;
      RECT 0.000 0.000 12.000 12.000 ;
  END
END droop_temp_sensor

END LIBRARY
