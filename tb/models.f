tb/models/ICGx2_ASAP7_75t_L.v
tb/models/fakeram_256x64.v
