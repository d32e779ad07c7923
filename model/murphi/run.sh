#!/bin/bash
# Check the node cache protocol models with rumur: design runs, then the variants that must fail
#
#   run.sh [all | design | variants | NAME ...]

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=$root/build/murphi
mkdir -p "$out"

limit=300
threads=2
failures=0

# run NAME MODEL EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass", or the property whose failure the run must report.
run() {
    name=$1
    model=$2
    expect=$3
    shift 3

    source=$out/$name.m
    cp "$here/$model.m" "$source"
    for setting in "$@"; do
        constant=${setting%%=*}
        value=${setting#*=}
        if ! grep -q "^  $constant: " "$source"; then
            echo "$name: no constant $constant in $model.m"
            failures=$((failures + 1))
            return
        fi
        sed -i "s/^  $constant: .*;/  $constant: $value;/" "$source"
    done

    if ! rumur --quiet --colour off --threads $threads --pack-state off --output "$out/$name.c" "$source" \
        || ! gcc -std=c11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread; then
        echo "$name: build failed"
        failures=$((failures + 1))
        return
    fi

    start=$(date +%s)
    timeout $limit "$out/$name" > "$out/$name.log" 2>&1
    status=$?
    seconds=$(($(date +%s) - start))

    explored=$(sed -n 's/^[[:space:]]*\([0-9]* states, [0-9]* rules fired\) in .*/\1/p' "$out/$name.log")
    problem=$(sed -n '/error trace for the error/{n;n;p;q}' "$out/$name.log" | sed 's/^[[:space:]]*//')
    [ -n "$problem" ] || problem=$(grep -m1 'not hit' "$out/$name.log" | sed 's/^[[:space:]]*//')

    if [ $status -eq 124 ]; then
        verdict="FAIL (over ${limit} s)"
    elif [ "$expect" = pass ]; then
        if [ $status -eq 0 ] && grep -q 'No error found' "$out/$name.log"; then
            verdict=pass
        else
            verdict="FAIL ($problem)"
        fi
    elif [ $status -ne 0 ] && printf '%s\n' "$problem" | grep -qF "$expect"; then
        verdict="fails as expected ($problem)"
    else
        verdict="FAIL (expected: $expect; got: ${problem:-no error})"
    fi

    case $verdict in
        FAIL*) failures=$((failures + 1)) ;;
    esac
    printf '%-28s %-40s %4s s  %s\n' "$name" "${explored:-no count}" "$seconds" "$verdict"
    if [ "$expect" != pass ] && [ -x "$here/trace.py" ]; then
        python3 "$here/trace.py" "$out/$name.log" > "$out/$name.trace"
    fi
}

design() {
    run link                     link     pass
    run pipeline_set             pipeline pass
    run pipeline_set_three_rays  pipeline pass RAYS=3 CHECK_DEADLOCK=false
    run pipeline_queue           pipeline pass RAYS=1 OTHER_RAYS=true
}

variants() {
    run link_own_reset           link     "credits conserved" L1_SHARES_RESET=false
    run link_early_power_up      link     "fill for a slot with no live entry" POWER_UP_WAITS_OWED=false
    run pipeline_whole_word      pipeline "no two live entries hold one way" WHOLE_WORD=true
    run pipeline_stale_compare   pipeline "no two live entries hold one way" STALE_COMPARE=true
    run pipeline_stale_other_tag pipeline "a valid way's tag names the line in its data" STALE_OTHER_TAG=true
    run pipeline_short_fill      pipeline "hit reads another line's data" RAYS=3 CHECK_DEADLOCK=false FILL_LATENCY=3
    run pipeline_fill_first      pipeline "hit waited too long" RAYS=1 OTHER_RAYS=true FILL_FIRST=true
}

command -v rumur > /dev/null || { echo "rumur not found (Debian package rumur)"; exit 1; }

[ $# -gt 0 ] || set -- all
for choice in "$@"; do
    case $choice in
        all) design; variants ;;
        design) design ;;
        variants) variants ;;
        *)
            line=$(declare -f design variants | grep -E "^ *run +$choice " | sed -e "s/^ *run //" -e "s/;\$//")
            if [ -z "$line" ]; then
                echo "unknown run $choice"
                failures=$((failures + 1))
            else
                eval "run $line"
            fi
            ;;
    esac
done

if [ $failures -ne 0 ]; then
    echo "$failures model run(s) failed"
    exit 1
fi
echo "all model runs as expected"
