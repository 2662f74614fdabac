# cells added by placement (port and repair buffers) join their supplies here,
# because the grid's global connection ran before they existed
global_connect
