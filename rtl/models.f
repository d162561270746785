rtl/models/fakeram7_64x256.sv
rtl/models/fakeram_256x64.sv
rtl/models/fakeregfile_64x64.sv
