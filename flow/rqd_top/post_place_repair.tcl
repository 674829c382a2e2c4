# Supplies of the buffers from the last setup repair
global_connect
