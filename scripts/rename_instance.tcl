# Rename one instance of a database

read_db $::env(INPUT_ODB)
set block [ord::get_db_block]
set found ""
foreach inst [$block getInsts] {
    if {[string match $::env(PATTERN) [$inst getName]]} {
        set found $inst
        break
    }
}
if {$found eq ""} {
    puts "rename_instance: FAIL nothing matches $::env(PATTERN)"
    exit 1
}
puts "rename_instance: [$found getName] becomes $::env(NEW_NAME)"
$found rename $::env(NEW_NAME)
write_db $::env(OUTPUT_ODB)
