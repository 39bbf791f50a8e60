# Registers whose next state ECO 1 changes or adds
# The lane index is new. The select stage's samples, its block number and its
# rotation flag take the lane index where they took the block counter.
u_estimator.take_index*
u_estimator.select_block*
u_estimator.select_rotation*
u_estimator.slots[*].select_sample*
u_estimator.slots[*].select_following*
