# Full-rate shift workload: clock gates forced on, every macro idle
[power]
workload = "test=shift"
mode = "shift"
macro_mw.fakeram7_64x256 = 0.2
macro_mw.fakeram_256x128 = 0.2
macro_mw.fakeram_256x64 = 0.2
macro_mw.fakeregfile_64x64 = 0.2
