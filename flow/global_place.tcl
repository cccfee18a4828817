# port and repair buffers from global placement take their supplies
global_connect
