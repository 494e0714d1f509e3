VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bumps_no_vdd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 60000 ) ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M8 1600 + SHAPE STRIPE ( 2000 10000 ) ( 98000 10000 )
      NEW M8 1600 + SHAPE STRIPE ( 2000 30000 ) ( 98000 30000 )
      NEW M8 1600 + SHAPE STRIPE ( 2000 50000 ) ( 98000 50000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M9 1600 + SHAPE STRIPE ( 5000 2000 ) ( 5000 58000 )
      NEW M9 1600 + SHAPE STRIPE ( 25000 2000 ) ( 25000 58000 )
      NEW M9 1600 + SHAPE STRIPE ( 45000 2000 ) ( 45000 58000 )
      NEW M9 1600 + SHAPE STRIPE ( 65000 2000 ) ( 65000 58000 )
      NEW M9 1600 + SHAPE STRIPE ( 85000 2000 ) ( 85000 58000 )
      NEW M9 1600 + SHAPE STRIPE ( 95000 2000 ) ( 95000 58000 )
      NEW M8 1600 + SHAPE STRIPE ( 2000 20000 ) ( 98000 20000 )
      NEW M8 1600 + SHAPE STRIPE ( 2000 40000 ) ( 98000 40000 ) ;
END SPECIALNETS
END DESIGN
