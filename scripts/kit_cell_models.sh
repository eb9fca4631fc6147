#!/bin/sh
# usage: kit_cell_models.sh OUTPUT.v
set -eu
output=$1
platform=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
models=$platform/verilog/stdcell

# The kit ships models of the RVT cells only. The LVT and SLVT cells have the same function,
# so they are copies under their own names, with the primitives defined once.
set -- "$models"/asap7sc7p5t_*_RVT_*.v
test -f "$1" || { echo "no cell models in $models" >&2; exit 1; }
{
  awk '/^primitive/,/^endprimitive/' "$models"/asap7sc7p5t_INVBUF_RVT_*.v
  for flavour in R L SL; do
    for file in "$@"; do
      # Flop outputs get 10 ps, so that no result depends on the order in which the
      # simulator takes zero-delay clock buffers and flops at one edge.
      sed -e '/^primitive/,/^endprimitive/d' \
          -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
          -e 's/^\(\s*\)buf (\(QN\?\), /\1buf #0.01 (\2, /' "$file"
    done
  done

  # tap, fill and decap cells have no model
  sed -n 's/^MACRO \(\(TAPCELL\|FILLER\|DECAP\)\w*_ASAP7_75t_\(R\|L\|SL\)\)\s*$/module \1;\nendmodule/p' \
    "$platform"/lef/asap7sc7p5t_28_*_1x_220121a.lef
} > "$output.tmp"
test "$(grep -c '^primitive' "$output.tmp")" -gt 0
test "$(grep -c 'buf #0.01 (QN\?,' "$output.tmp")" -eq 69
mv "$output.tmp" "$output"
