# repair buffers join the supplies
global_connect
