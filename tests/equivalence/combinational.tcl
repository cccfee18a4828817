yosys -import

set top $::env(EQUIVALENCE_TOP)
set parameters $::env(EQUIVALENCE_PARAMETERS)

# release 1.0 as gold, the revised module as gate, each read on its own
foreach side {gold gate} {
  read_slang --top $top {*}$parameters $side/$top.sv
  yosys rename $top $side
  chformal -remove
  prep -top $side
  design -stash $side
}

foreach side {gold gate} {
  design -copy-from $side -as $side $side
}

# Registers and wires are paired by name. Each $equiv cell is proved over
# one clock step with the other pairs as cut points, so every register's
# next-state function is compared.
equiv_make gold gate equiv
hierarchy -top equiv
write_json equiv.json

equiv_simple -seq 1
equiv_induct -seq 1
tee -o status.txt equiv_status
equiv_status -assert
