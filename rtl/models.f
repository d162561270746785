rtl/models/fakeram7_64x256.sv
rtl/models/fakeram_256x64.sv
