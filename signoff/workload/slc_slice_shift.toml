# Full-rate shift workload: clock gates forced on, every macro idle
[power]
workload = "test=shift"
mode = "shift"
macro_mw.fakeregfile_64x64 = 0.2
