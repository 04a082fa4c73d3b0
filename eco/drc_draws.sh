#!/bin/bash
# Seeded DRC draws over the ECO's tiles
#
# usage: eco/drc_draws.sh FIRST_SEED LAST_SEED [THREADS]
# Runs sign-off's drc check with each seed on the ECO's database, in its own output folder under
# build/mask/drc. Once a run has written its window clips, the run goes on only if it draws an
# ECO tile that no finished draw has checked; otherwise it is stopped. Several copies may run side
# by side on different seeds.
set -u
first=$1
last=$2
threads=${3:-4}
folder=build/mask/drc
default=${DRC_DEFAULT:-build/signoff/gms_mask}
mkdir -p $folder

# List the finished draws that passed
finished_draws() {
    [ -e "$default/report.json" ] && echo "--draw default=$default"
    for report in $folder/seed_*/report.json; do
        [ -e "$report" ] || continue
        grep -q '"drc"' "$report" || continue
        run=$(dirname "$report")
        echo "--draw ${run##*/}=$run"
    done
}

for seed in $(seq "$first" "$last"); do
    out=$folder/seed_$seed
    if [ -e "$out/report.json" ]; then
        echo "seed $seed: done before"
        continue
    fi

    # Start the draw
    rm -rf "$out"
    setsid signoff run signoff/gms_mask.toml --only drc --seed "$seed" --out "$out" -j "$threads" \
        > "$folder/seed_$seed.log" 2>&1 &
    run=$!
    echo "seed $seed: started at $(date +%T)"

    # Wait for its window clips
    # The clips are all written before the deck runs on the first.
    while kill -0 $run 2>/dev/null && ! [ -e "$out/drc/window40.gds" -a -e "$out/drc/window0.log.cmd" ]; do
        sleep 10
    done

    # Stop it if it adds no ECO tile
    if kill -0 $run 2>/dev/null; then
        $PYTHON_EXE eco/drc_windows.py --def build/mask/6_final.def --cells build/mask/eco_cells.txt \
            --nets build/mask/route/nets_routed.txt $(finished_draws) --preview "seed_$seed=$out" \
            --out "$folder/preview_$seed.txt" > "$folder/preview_$seed.log" 2>&1
        adds=$(sed -n "s/^Preview seed_$seed adds \([0-9]*\):.*/\1/p" "$folder/preview_$seed.txt")
        if [ -z "$adds" ]; then
            echo "seed $seed: preview failed, see $folder/preview_$seed.log"
            kill -- -$run 2>/dev/null
            exit 1
        fi
        if [ "$adds" -eq 0 ]; then
            echo "seed $seed: adds no ECO tile, stopped at $(date +%T)"
            kill -- -$run 2>/dev/null
            wait $run 2>/dev/null
            mv "$out" "$folder/stopped_$seed"
            continue
        fi
        echo "seed $seed: adds $adds ECO tiles, runs to its end"
    fi
    wait $run
    echo "seed $seed: ended with status $? at $(date +%T): $(tail -1 "$folder/seed_$seed.log")"
done
