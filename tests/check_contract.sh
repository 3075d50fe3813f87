#!/usr/bin/env bash
# ============================================================================
# check_contract.sh
# Contract assertions stop runs with broken stimulus
# ============================================================================
# Usage: tests/check_contract.sh SIGNOFF_OUT
#
# SIGNOFF_OUT is the output folder of a signoff run that ran the bench. Each
# case repeats one of its runs from the run's .cmd file with a +bad plusarg,
# and must end on the contract assertion named by its message.

set -u

out=${1:?usage: tests/check_contract.sh SIGNOFF_OUT}
bench=$out/bench
[ -d "$bench" ] || { echo "contract: no bench runs in $out"; exit 1; }

failed=0
while read -r run bad message; do
    command_file=$bench/run.$run.log.cmd
    log=$bench/bad.$bad.log
    if [ ! -f "$command_file" ]; then
        echo "contract: $command_file is missing"
        failed=1
        continue
    fi
    bash -c "$(cat "$command_file") +bad=$bad" > "$log" 2>&1
    if grep -q "CONTRACT cycle .*$message" "$log" && ! grep -q "BENCH PASS" "$log"; then
        echo "contract: bad case $bad stops on its assertion"
    else
        echo "contract: bad case $bad did not stop on its assertion, see $log"
        failed=1
    fi
done <<'EOF'
test=random,seed=1  retired_load    after it retired
test=random,seed=1  boundary        presents load .* with boundary .*, dispatch returned
test=reset_core     early_boundary  was presented with boundary .*, dispatch returned
test=random,seed=1  store_twice     presented on both store address ports
test=random,seed=1  data_twice      presented on both store data ports
EOF

exit $failed
