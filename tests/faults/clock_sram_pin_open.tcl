# deliberate test bug: the clock pin of the winner SRAM is left open in the final layout
# expected failure: python3 scripts/clock_trees.py finds no clock arrival at u_sram_winner.u_ram/clk

set database build/mokolo_sgm/6_final.odb
read_db $database
set block [ord::get_db_block]

# open the SRAM's clock pin
set sram [$block findInst u_sram_winner.u_ram]
if {$sram eq "NULL"} {
    error "no u_sram_winner.u_ram in $database"
}
[$sram findITerm clk] disconnect

write_db $database
puts "u_sram_winner.u_ram/clk is open"
