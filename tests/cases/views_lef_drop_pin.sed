# A bad LEF view: pin eg_valid left out
/^  PIN eg_valid$/,/^  END eg_valid$/d
