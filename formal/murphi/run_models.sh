#!/bin/sh
# usage: run_models.sh [OUTDIR] [RUN...]
# every run must end as its table row says: "pass", or "fail:<text of the expected error>"
set -u

here=$(cd "$(dirname "$0")" && pwd)
out=${1:-$here/../../build/murphi}
if [ $# -gt 0 ]; then
  shift
fi
only="$*"
mkdir -p "$out"
threads=${MODEL_THREADS:-2}
limit=${MODEL_TIMEOUT:-300}

for tool in rumur cc timeout; do
  if ! command -v $tool >/dev/null 2>&1; then
    echo "model: $tool not found" >&2
    exit 2
  fi
done

status=0
ran=0
summary=$out/summary.txt
: > "$summary"

run() {
  name=$1 model=$2 expect=$3 sizes=$4
  if [ -n "$only" ] && ! echo " $only " | grep -q " $name "; then
    return
  fi

  ran=$((ran + 1))
  src=$out/$name.m
  {
    echo "const"
    echo "$sizes" | tr ',' '\n' | awk -F: '
      { gsub(/ /, "", $1); gsub(/ /, "", $2) }
      !($1 in value) { order[count++] = $1 }
      { value[$1] = $2 }
      END { for (i = 0; i < count; i++) printf "  %s: %s;\n", order[i], value[order[i]] }'
    cat "$here/$model.m"
  } > "$src"

  start=$(date +%s)
  if ! rumur --quiet --threads "$threads" --output "$out/$name.c" "$src" > "$out/$name.gen.log" 2>&1 \
     || ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread > "$out/$name.cc.log" 2>&1; then
    echo "$name: FAILED, model does not build (see $out/$name.gen.log)" | tee -a "$summary"
    status=1
    return
  fi
  timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1
  rc=$?
  secs=$(( $(date +%s) - start ))
  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$out/$name.log" | tail -n 1)
  found=$( (grep -A2 'error trace for the error' "$out/$name.log" | sed -n '3p'; \
            grep -o 'liveness property .* violated' "$out/$name.log"; \
            grep -o 'deadlock' "$out/$name.log") | head -n 1 | sed 's/^[[:space:]]*//')

  if [ $rc -eq 124 ]; then
    verdict="FAILED, over ${limit} s"
    status=1
  elif [ "$expect" = pass ]; then
    if [ $rc -eq 0 ] && grep -q 'No error found' "$out/$name.log"; then
      verdict="passed"
    else
      verdict="FAILED: ${found:-verifier exit $rc}"
      status=1
    fi
  else
    want=${expect#fail:}
    if [ $rc -ne 0 ] && [ -n "$found" ] && echo "$found" | grep -qF "$want"; then
      verdict="planted bug caught: $found"
    else
      verdict="FAILED, planted bug not caught as \"$want\" (got: ${found:-exit $rc})"
      status=1
    fi
  fi
  echo "$name: $verdict, ${states:-?} states, ${secs} s" | tee -a "$summary"
}

base_protocol="LOSSY: 1, RETSLOT: 1, KEEP_VIEW: 1, CORE_RESET: 0, PORT_DOWN: 0, BUG_DOUBLE_CREDIT: 0, BUG_NO_OWNER_CHECK: 0, BUG_TAG_ONLY: 0, BUG_NO_EPOCH_CHECK: 0, BUG_FLUSH_NO_CREDIT: 0, BUG_EARLY_RELEASE: 0"

# models that must pass
one_lane="NLINK: 1, NLANE: 1, SEQMOD: 4, WINDOW: 3, CAP: 2, UMAX: 2, NDATA: 2, CHAN: 2, FBUF: 1, LFIFO: 3, MAXFAULT: 1, PORT_DOWN: 1"
run proto_one_lane link_protocol pass "$base_protocol, $one_lane"
run proto_core_reset link_protocol pass "$base_protocol, $one_lane, CORE_RESET: 1, PORT_DOWN: 0"

two_links="NLINK: 2, NLANE: 1, SEQMOD: 3, WINDOW: 2, CAP: 1, UMAX: 1, NDATA: 2, CHAN: 1, FBUF: 1, LFIFO: 2, MAXFAULT: 0, LOSSY: 0, RETSLOT: 0"
run proto_two_links link_protocol pass "$base_protocol, $two_links"
run proto_two_links_loss link_protocol pass "$base_protocol, $two_links, LOSSY: 1, MAXFAULT: 1"

two_lanes="NLINK: 1, NLANE: 2, SEQMOD: 4, WINDOW: 3, CAP: 1, UMAX: 1, NDATA: 1, CHAN: 1, FBUF: 1, LFIFO: 2, MAXFAULT: 0, RETSLOT: 0"
run proto_two_lanes link_protocol pass "$base_protocol, $two_lanes"

pipe="SEQMOD: 4, WINDOW: 2, CAP: 3, UMAX: 2, NDATA: 2, FB: 1, LFIFO: 4, MAXFAULT: 0, KEEP_VIEW: 1, PER_BEAT: 1, BUG_NO_TABLE_EPOCH: 0, BUG_TABLE_CLEAR: 0, BUG_NO_OWNER_CHECK: 0"
run pipe_one_lane credit_pipeline pass "$pipe"
run pipe_link_loss credit_pipeline pass "$pipe, NDATA: 1, MAXFAULT: 1"

# the lane report as first specified, and planted bugs: each must fail
run proto_view_cleared link_protocol "fail:open refused" "$base_protocol, $one_lane, KEEP_VIEW: 0"
run proto_window_full link_protocol "fail:second open of the same task" "$base_protocol, $one_lane, WINDOW: 4, MAXFAULT: 0"
run proto_eot_no_entry link_protocol "fail:lane buffer has no entry left" "$base_protocol, $one_lane, LFIFO: 2"
run proto_double_credit link_protocol "fail:charged" "$base_protocol, $one_lane, BUG_DOUBLE_CREDIT: 2"
run proto_flush_no_credit link_protocol "fail:deadlock" "$base_protocol, $two_links, BUG_FLUSH_NO_CREDIT: 1"
run proto_no_owner_check link_protocol "fail:another task" "$base_protocol, $two_links, BUG_NO_OWNER_CHECK: 1"
run proto_tag_only link_protocol "fail:another task" "$base_protocol, $two_links, BUG_TAG_ONLY: 1"
run proto_early_release link_protocol "fail:another task" "$base_protocol, $two_links, BUG_EARLY_RELEASE: 1"
run proto_no_epoch_check link_protocol "fail:open refused" "$base_protocol, $one_lane, CORE_RESET: 1, PORT_DOWN: 0, BUG_NO_EPOCH_CHECK: 1"
run pipe_per_frame credit_pipeline "fail:another task" "$pipe, PER_BEAT: 0"
run pipe_table_clear credit_pipeline "fail:deadlock" "$pipe, BUG_TABLE_CLEAR: 1"
run pipe_no_table_epoch credit_pipeline "fail:credits returned beyond" "$pipe, NDATA: 1, MAXFAULT: 1, BUG_NO_TABLE_EPOCH: 1"
run pipe_no_owner_check credit_pipeline "fail:another task" "$pipe, PER_BEAT: 0, BUG_NO_OWNER_CHECK: 1"

if [ $ran -eq 0 ]; then
  echo "model: no run named $only" >&2
  exit 2
fi
exit $status
