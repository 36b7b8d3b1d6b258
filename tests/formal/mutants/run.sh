#!/bin/bash
# ------------------------------------------------------------------------------
# run.sh
# Miter proofs of the saturation survivors
# ------------------------------------------------------------------------------
cd "$(dirname "$0")"
rtl=$(cd ../../../rtl && pwd)

# Each run must end in EXPECT: PASS for a proof, FAIL for the control
# mutant that legal sums reach. A timeout or an error never matches.
expect=${EXPECT:-PASS}
failed=0

for mutant in ${MUTANTS:-addend_neg first_inv first_zero bit21 carry_one const8 const12}; do
  for mode in ${MODES:-prove}; do
    name=${mutant}_${mode}
    define=""
    [ "$mode" = control ] && define="-DCONTROL"
    sby_mode=$mode
    [ "$mode" = control ] && sby_mode=bmc
    cat > $name.sby <<SBY
[options]
mode $sby_mode
depth ${DEPTH:-8}
multiclock on

[engines]
smtbmc yices

[script]
read -formal -sv $define -DMUTANT=nlc_correlator_$mutant nlc_clock_gate.sv nlc_correlator.sv corr_$mutant.sv miter.sv
prep -top miter

[files]
$rtl/nlc_clock_gate.sv
$rtl/nlc_correlator.sv
corr_$mutant.sv
miter.sv
SBY
    timeout 1200 sby -f $name.sby > $name.log 2>&1
    result=$(sed -n 's/.*DONE (\([A-Z]*\),.*/\1/p' $name.log | tail -1)
    if [ "$result" = "$expect" ]; then
      echo "ok      $name ${result}, as expected"
    else
      echo "MISMATCH $name ${result:-no result}, expected $expect"
      failed=1
    fi
  done
done
exit $failed
