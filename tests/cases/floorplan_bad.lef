# Small stand-in library for the bad floorplan cases: layers, one site and a few cells named like the platform's.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

LAYER M1
  TYPE ROUTING ;
END M1
LAYER V1
  TYPE CUT ;
END V1
LAYER M2
  TYPE ROUTING ;
END M2
LAYER V2
  TYPE CUT ;
END V2
LAYER M3
  TYPE ROUTING ;
END M3
LAYER M4
  TYPE ROUTING ;
END M4
LAYER M5
  TYPE ROUTING ;
  PROPERTY LEF58_NOTE "
  END M5 ;
  " ;
END M5
LAYER M6
  TYPE ROUTING ;
END M6
LAYER M7
  TYPE ROUTING ;
END M7
LAYER M8
  TYPE ROUTING ;
END M8

SITE unit
  CLASS CORE ;
  SIZE 0.054 BY 0.27 ;
END unit

MACRO SDFHx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 1.62 BY 0.27 ;
  PIN D
    DIRECTION INPUT ;
  END D
  PIN SE
    DIRECTION INPUT ;
  END SE
  PIN SI
    DIRECTION INPUT ;
  END SI
  PIN CLK
    DIRECTION INPUT ;
    USE CLOCK ;
  END CLK
  PIN QN
    DIRECTION OUTPUT ;
  END QN
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
  END VDD
END SDFHx1_ASAP7_75t_R

MACRO DFFASRHQNx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 1.62 BY 0.27 ;
  PIN D
    DIRECTION INPUT ;
  END D
  PIN CLK
    DIRECTION INPUT ;
    USE CLOCK ;
  END CLK
  PIN RESETN
    DIRECTION INPUT ;
  END RESETN
  PIN SETN
    DIRECTION INPUT ;
  END SETN
  PIN QN
    DIRECTION OUTPUT ;
  END QN
END DFFASRHQNx1_ASAP7_75t_R

MACRO AO22x1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.486 BY 0.27 ;
  PIN A1
    DIRECTION INPUT ;
  END A1
  PIN A2
    DIRECTION INPUT ;
  END A2
  PIN B1
    DIRECTION INPUT ;
  END B1
  PIN B2
    DIRECTION INPUT ;
  END B2
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END AO22x1_ASAP7_75t_R

MACRO BUFx2_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.324 BY 0.27 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END BUFx2_ASAP7_75t_R

MACRO ICGx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 1.026 BY 0.27 ;
  PIN ENA
    DIRECTION INPUT ;
  END ENA
  PIN SE
    DIRECTION INPUT ;
  END SE
  PIN CLK
    DIRECTION INPUT ;
    USE CLOCK ;
  END CLK
  PIN GCLK
    DIRECTION OUTPUT ;
    USE CLOCK ;
  END GCLK
END ICGx1_ASAP7_75t_R

MACRO TAPCELL_ASAP7_75t_R
  CLASS CORE WELLTAP ;
  SIZE 0.108 BY 0.27 ;
END TAPCELL_ASAP7_75t_R

MACRO DECAPx10_ASAP7_75t_R
  CLASS CORE SPACER ;
  SIZE 1.188 BY 0.27 ;
END DECAPx10_ASAP7_75t_R

MACRO fakeregfile_128x64
  CLASS BLOCK ;
  SIZE 4.0 BY 10.0 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
  END clk
END fakeregfile_128x64

MACRO hlb_chan
  CLASS BLOCK ;
  SIZE 20.0 BY 40.0 ;
  PIN clk_core
    DIRECTION INPUT ;
    USE CLOCK ;
  END clk_core
END hlb_chan

END LIBRARY
