# OBS section of release 1.2.1's hand-off LEF (commit 017d82e, make views), copied by hand for the views check's bad input
  OBS
    LAYER LVTN ;
     RECT  0 0 191.97 143.91 ;
    LAYER LVTP ;
     RECT  0 0 191.97 143.91 ;
    LAYER SLVTN ;
     RECT  0 0 191.97 143.91 ;
    LAYER SLVTP ;
     RECT  0 0 191.97 143.91 ;
    LAYER M1 ;
     RECT  0 0 191.97 143.91 ;
    LAYER M2 ;
     RECT  0 0 191.97 143.91 ;
    LAYER M3 ;
     RECT  0 0 191.97 143.91 ;
    LAYER M4 ;
     RECT  0 0 191.97 143.91 ;
    LAYER M5 ;
     RECT  0 0 191.97 143.91 ;
    LAYER M6 ;
     RECT  0 0 191.97 143.91 ;
    LAYER M7 ;
     RECT  0 0 191.97 143.91 ;
    LAYER M8 ;
     RECT  0 0 191.97 143.91 ;
    LAYER M9 ;
     RECT  0 0 191.97 143.91 ;
  END
