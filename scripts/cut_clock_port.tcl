# Layout copy with a clock port cut off

set layout $::env(CLOCK_LAYOUT)
set port   $::env(CLOCK_CUT_PORT)
set copy   $::env(CLOCK_CUT_COPY)
read_db $layout

# Take the port off its net, which keeps the tree and its sinks
set bterm [[ord::get_db_block] findBTerm $port]
if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    puts "FAIL cut: $layout has no port $port on a net"
    exit 1
}
set net [[$bterm getNet] getName]
$bterm disconnect
puts "check: $port of $layout cut off net $net"

write_db $copy
puts "check: wrote $copy"
