# Peak functional workload: every macro taken as accessed at the specification's figures
[power]
workload = "test=workload"
mode = "func"
macro_mw.fakeram7_64x256 = 4.0
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram_256x64 = 2.5
macro_mw.fakeregfile_64x64 = 1.5
