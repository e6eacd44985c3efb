/^    - east_first + NET/,/PLACED/ s/PLACED ( [0-9]* \([0-9]*\) ) [A-Z]* ;/PLACED ( 34 \1 ) E ;/
