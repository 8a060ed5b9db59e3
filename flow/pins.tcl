set pin_order_file $flow_dir/pin_order.txt
source scripts/pin_order.tcl
