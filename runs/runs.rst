Runs
===  ============================  =========================  ========  ========  =========  ========  ===  ==========  ======
run  design                        stage reached              WNS (ns)  TNS (ns)  hold (ns)  overflow  DRC  area (um2)  record
===  ============================  =========================  ========  ========  =========  ========  ===  ==========  ======
1    stand-in data plane           detailed placement         -1.38     -8.09     -0.53      not run   --   1,035,050   01
2    RTL, timing-driven placement  detailed placement         -17.33    -8,832    -0.54      0         --   1,574,179   02, 03
3    RTL, wirelength placement     detailed placement         -18.55    -35,281   -0.56      not run   --   1,521,251   04
4    RTL after first fixes          detailed placement         -1.96     -177.6    -0.56      0         --   1,367,170   05
5    run 4 with lane regions       global placement (failed)  --        --        --         --        --   --          06
6    later RTL                     detailed placement         -1.84     -16.66    -0.56      0         --   1,373,760   --
7    later RTL                     detailed placement         -1.65     -10.90    -0.56      0         --   1,359,907   --
8    RTL of the last round         detailed placement         -1.95     -37.58    -0.56      0         --   1,373,107   07
9    RTL of commit ad44f6e         detailed placement         -0.13     -0.82     -0.57      0         --   1,375,881   08
===  ============================  =========================  ========  ========  =========  ========  ===  ==========  ======
