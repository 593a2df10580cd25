# Synthesis of seeder_top: yosys -c flow/synth.tcl, with VARIANT (A or B) and OUT in the environment
yosys -import

set variant $::env(VARIANT)
set out $::env(OUT)
set cells [exec yosys-config --datdir]/ecp5/cells_bb.v

# Modules are found in the -y folders of files.f by file name, so every
# module must sit in a file of its own name.
# A1 is the bring-up image of variant A with engine 0 alone
set engines [expr {$variant eq "A1" ? 1 : 4}]
read_slang -f flow/files.f -v $cells --top seeder_top -G VARIANT=[expr {$variant eq "B" ? 1 : 0}] \
  -G ENGINES_BUILT=$engines

synth_ecp5 -nowidelut -top seeder_top -json $out/seeder_top.json
tee -q -o $out/utilisation.txt stat
