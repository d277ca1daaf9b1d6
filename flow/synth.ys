# Whole-design synthesis, after read_slang has loaded the sources
hierarchy -check -top ouachita_top
synth_ecp5 -nowidelut -top ouachita_top
tee -q -o build/synth/stat.txt stat
tee -q -o build/synth/stat.json stat -json
write_json build/synth/ouachita.json
