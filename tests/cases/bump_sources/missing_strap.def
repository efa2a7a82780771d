# Bad case for scripts/bump_sources.py: the VSS pad at (75, 25) um has no VSS strap under it
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bump_sources_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 50000 ) ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 22500 1000 ) ( 22500 49000 )
      NEW M9 1600 + SHAPE STRIPE ( 32500 1000 ) ( 32500 49000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M9 1600 + SHAPE STRIPE ( 27500 1000 ) ( 27500 49000 ) ;
END SPECIALNETS
END DESIGN
