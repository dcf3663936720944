copy                                      runs                                              reason
walker_uses_colliding_read_assertion_1.5  smoke,collide,missfull,window,returns,rreset,workload  walker keeps a read that met a write to its row, without the release assertion, caught by a memory model that returns random data for such a read
