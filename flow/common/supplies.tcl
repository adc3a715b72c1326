# Port and repair buffers are added after the power grid: tie their supply pins to its nets.
global_connect
