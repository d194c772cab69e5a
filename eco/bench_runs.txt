# runs that release 1.1 adds to the sign-off bench, one name a line; none, since runs eco and
# search_x look inside the acquisition and run from make (make eco-sim)
