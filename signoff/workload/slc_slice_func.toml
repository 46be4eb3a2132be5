# Peak functional workload: every macro taken as accessed at the specification's figures
[power]
workload = "test=workload"
mode = "func"
macro_mw.fakeregfile_64x64 = 1.5
