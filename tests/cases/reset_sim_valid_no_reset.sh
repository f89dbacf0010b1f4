#!/bin/sh
# writes a copy of the record transmitter whose rec_valid flop has no reset: every assignment of 0 to
# rec_valid is removed, the asynchronous clear and the synchronous one alike
set -eu
copy=$1
mkdir -p "$(dirname "$copy")"
sed "/rec_valid <= 1'b0;/d" rtl/record_tx.sv > "$copy"
[ "$(grep -c "rec_valid <= 1'b0;" rtl/record_tx.sv)" -ge 1 ] && ! grep -q "rec_valid <= 1'b0;" "$copy" \
  || { echo "rec_valid reset not found in rtl/record_tx.sv"; exit 1; }
