# rings of wire that the router leaves on clock leaf nets, opened by its own command
set rings [finish_route]
puts "hook: $rings markers or rings left after finish_route"
