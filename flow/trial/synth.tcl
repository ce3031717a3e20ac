yosys -import

set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(BUILD_DIR)/synth
file mkdir $out

# SS LIBERTY, UNPACKED FOR ABC
set libs {}
foreach group {AO INVBUF OA SIMPLE} {
  set packed [glob $platform/lib/NLDM/asap7sc7p5t_${group}_RVT_SS_nldm_2*.lib.gz]
  set plain $out/[file rootname [file tail $packed]]
  exec gzip -dc $packed > $plain
  lappend libs $plain
}
lappend libs $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

read_liberty -lib $platform/lib/NLDM/fakeram_256x128.lib
foreach lib $libs {
  read_liberty -lib $lib
}
read_slang [file dirname [info script]]/r13_trial.sv --top r13_trial

synth -top r13_trial -flatten
opt -purge

# MAPPING
set dont_use {-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG* -dont_use DFFHQx4*}
set lib_args {}
foreach lib $libs {
  lappend lib_args -liberty $lib
}
dfflibmap {*}$lib_args {*}$dont_use
abc {*}$lib_args {*}$dont_use -D 1072
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
setundef -zero
splitnets
opt_clean -purge
insbuf -buf BUFx2_ASAP7_75t_R A Y
check
stat {*}$lib_args
write_verilog -noattr -noexpr -nohex -nodec $out/vps.v
