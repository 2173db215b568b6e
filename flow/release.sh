#!/bin/sh
# Run from the checkout root.
set -u
out=build/release
lock=build/lock
seeds="1 2 3 4"
mkdir -p $out
rm -f $out/*.status

# CHECKS OF THE CHECKS
make -f flow/flow.mk pin-check pin-test xclock-test hold-test timing-test || exit 1

# SHARED STAGES
# Both netlists and the shell lock are built once, ahead of the seed runs.
make -f flow/flow.mk split-synth VARIANT=A || exit 1
make -f flow/flow.mk split-synth VARIANT=B || exit 1
make -f flow/flow.mk shell-place || exit 1
make -f flow/flow.mk $lock/A/joined_locked.json $lock/B/joined_locked.json || exit 1

# SEEDS SIDE BY SIDE
# nextpnr uses one core, so every variant and seed runs at once.
for variant in A B; do
    for seed in $seeds; do
        ( make -f flow/flow.mk release-seed VARIANT=$variant SEED=$seed > $out/$variant-seed$seed.log 2>&1
          echo $? > $out/$variant-seed$seed.status ) &
    done
done
wait

python3 flow/release_summary.py --lock $lock --out $out --seeds $seeds | tee $out/summary.txt
