+incdir+rtl
+incdir+tb
tb/models/fakeram_256x128.v
tb/models/fakeram7_256x34.v
tb/models/fakeram7_64x28.v
tb/models/ICGx1_ASAP7_75t_R.v
tb/models/INVx1_ASAP7_75t_R.v
tb/models/AO22x1_ASAP7_75t_R.v
model/wfec_model.sv
tb/wfec_gen.sv
tb/wfec_tb.sv
