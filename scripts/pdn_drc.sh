#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# pdn_drc.sh : the top's supply grid alone through sign-off's drc check
# ----------------------------------------------------------------------------
# A change to flow/tcm_top/pdn.tcl reaches drc only after a whole build of the
# top. This script streams the power grid stage (3_pdn.odb: tiles, lane
# buffers, taps and the grid, no standard cell placed yet) as
# build/tcm_top/7_final.gds and runs `signoff run --only drc` on it, so that
# the grid's own markers show within half an hour. The check's gds/cells item
# then fails, since the database's cells are not placed; only the rule items
# speak for the grid.
#
# It writes build/tcm_top/7_final.def and 7_final.gds, so it refuses to run
# in a build folder that holds a final stage. Use a checkout of its own:
#   git worktree add ../grid HEAD && cd ../grid && make top-pdn && scripts/pdn_drc.sh
set -u
cd "$(dirname "$0")/.."
B=$PWD/build/tcm_top
P=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
VIEWS=$PWD/build/tcm_tile/views

[ -f "$B/3_pdn.odb" ] || { echo "pdn_drc: no $B/3_pdn.odb (make top-pdn first)"; exit 1; }
[ -f "$B/7_final.odb" ] && { echo "pdn_drc: $B holds a final stage; run in a checkout of its own"; exit 1; }
[ -f "$PWD/build/tcm_tile/7_final.gds" ] || { echo "pdn_drc: no tile GDS in build/tcm_tile"; exit 1; }
mkdir -p "$B/logs" "$B/objects"

echo "read_db $B/3_pdn.odb
write_def $B/7_final.def" > "$B/objects/pdn_def.tcl"
openroad -no_init -no_splash -exit "$B/objects/pdn_def.tcl" > "$B/logs/pdn_def.log" 2>&1 \
  || { echo "pdn_drc: openroad could not write the DEF (see $B/logs/pdn_def.log)"; exit 1; }

lefs="$P/lef/asap7_tech_1x_201209.lef"
gds=""
for vt in R L SL; do
  lefs="$lefs $P/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef"
  gds="$gds $P/gds/asap7sc7p5t_28_${vt}_220121a.gds"
done
lefs="$lefs $P/lef/fakeregfile_32x46.lef $VIEWS/tcm_tile.lef"
gds="$gds $PWD/build/tcm_tile/7_final.gds"

python3 "$FLOW_HOME/util/generate_klayout_tech.py" --template "$P/KLayout/asap7.lyt" \
  --output "$B/objects/klayout.lyt" --lef-files $lefs --reference-dir "$B" \
  || { echo "pdn_drc: no KLayout technology file"; exit 1; }
GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=tcm_top -rd in_def="$B/7_final.def" \
  -rd in_files="$gds" -rd seal_file= -rd out_file="$B/7_final.gds" \
  -rd tech_file="$B/objects/klayout.lyt" -rd layer_map= \
  -r "$FLOW_HOME/util/def2stream.py" > "$B/logs/pdn_stream.log" 2>&1 \
  || { echo "pdn_drc: the stream failed (see $B/logs/pdn_stream.log)"; exit 1; }

signoff run signoff/tcm_top.toml --only drc -D stage=3_pdn -j "${PDN_DRC_JOBS:-6}" --out build/signoff/pdn_drc
