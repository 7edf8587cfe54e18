# Top abstract with a Metal3 obstruction in the notch
/^    LAYER Metal3 ;$/a\      RECT 3000 100 3100 200 ;
