# A bad LEF view: the met3 obstruction stops at the keep-out's south edge
/^    LAYER met3 ;$/{
n
s/RECT  0 0 3552.58 2365.96 ;/RECT  0 0 3552.58 1615.68 ;/
}
