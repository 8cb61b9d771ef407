# Between the patch's routing calls: the router's own repair of the markers
# that a call left, which fixes most of them in place
puts "ECO marker repair: [finish_route] left"
