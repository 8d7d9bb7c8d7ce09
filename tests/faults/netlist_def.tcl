# Linked synthesis netlist as an unplaced DEF at the layout's path, for the
# crossings check of a planted fault. The path is relative so that it lands in
# the copy of the build folder.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef

read_verilog build/fault/synth.v
link_design itasca_seq

# The old file is removed first, so that a link into another build is never
# written through.
file mkdir build/flow/final
file delete build/flow/final/itasca_seq.def
write_def build/flow/final/itasca_seq.def
