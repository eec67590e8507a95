# MD5 sums of release 1.9's routed and repaired DEF (5_3_eco.def), from a build of its release commit 0a75ff7 at
# eight threads, whose final DEFs are R45's (7c7e8b98) and R55's (aeddbf32) byte for byte
3bc14ac24d3515fe8caf51e5557f4b24 charlock_cpe
a413a4b1ba45e724b0632371b9db10b4 charlock_cpe_tpl2
