#!/bin/sh
# Deliberate stuck bit in one macro's model, for the top configurations'
# faults check. The model holds bit 3 of word 17 at 1 from time 0, so the
# clean MBIST runs fail. NAME is the macro's instance path below the top, as
# the bench names it (u_ch0.u_hist_rise.u_ram.u_macro, u_buffer.u_lane2.u_macro).
set -eu
[ $# -eq 1 ] || { echo "usage: stuck_macro.sh NAME"; exit 2; }
case $1 in
  u_ch[0-3].u_hist_rise.u_ram.u_macro|u_ch[0-3].u_hist_fall.u_ram.u_macro|u_ch[0-3].u_table.u_ram.u_macro) ;;
  u_buffer.u_ram_low.u_macro|u_buffer.u_ram_high.u_macro|u_buffer.u_lane[0-3].u_macro) ;;
  *)
    echo "unknown macro $1"
    exit 2 ;;
esac
file=tb/sram_fault_pkg.sv
for line in 'int    stuck_enable   = 0;' 'string stuck_instance = "";' 'int    stuck_address  = 0;' \
            'int    stuck_bit      = 0;' 'int    stuck_value    = 0;'; do
  grep -qF "$line" "$file" || { echo "$file does not hold the line '$line'"; exit 1; }
done
sed -i -e 's/int    stuck_enable   = 0;/int    stuck_enable   = 1;/' \
       -e "s/string stuck_instance = \"\";/string stuck_instance = \"$1\";/" \
       -e 's/int    stuck_address  = 0;/int    stuck_address  = 17;/' \
       -e 's/int    stuck_bit      = 0;/int    stuck_bit      = 3;/' \
       -e 's/int    stuck_value    = 0;/int    stuck_value    = 1;/' "$file"
echo "deliberate stuck bit in $1 through $file"
