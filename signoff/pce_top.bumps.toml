# bump feed points of the top, written by scripts/bumps.tcl from the
# power grid of build/pce_top/6_pdn.odb; do not edit
[power]
sources.VDD = [
    ["M9", 9.360, 19.431],
    ["M9", 9.360, 53.991],
    ["M9", 9.360, 88.551],
    ["M9", 9.360, 123.111],
    ["M9", 9.360, 157.671],
    ["M9", 9.360, 192.231],
    ["M9", 9.360, 226.791],
    ["M9", 9.360, 261.351],
    ["M9", 9.360, 295.911],
    ["M9", 9.360, 330.471],
    ["M9", 30.960, 19.431],
    ["M9", 30.960, 53.991],
    ["M9", 30.960, 88.551],
    ["M9", 30.960, 123.111],
    ["M9", 30.960, 157.671],
    ["M9", 30.960, 192.231],
    ["M9", 30.960, 226.791],
    ["M9", 30.960, 261.351],
    ["M9", 30.960, 295.911],
    ["M9", 30.960, 330.471],
    ["M9", 52.560, 19.431],
    ["M9", 52.560, 53.991],
    ["M9", 52.560, 88.551],
    ["M9", 52.560, 123.111],
    ["M9", 52.560, 157.671],
    ["M9", 52.560, 192.231],
    ["M9", 52.560, 226.791],
    ["M9", 52.560, 261.351],
    ["M9", 52.560, 295.911],
    ["M9", 52.560, 330.471],
    ["M9", 74.160, 19.431],
    ["M9", 74.160, 53.991],
    ["M9", 74.160, 88.551],
    ["M9", 74.160, 123.111],
    ["M9", 74.160, 157.671],
    ["M9", 74.160, 192.231],
    ["M9", 74.160, 226.791],
    ["M9", 74.160, 261.351],
    ["M9", 74.160, 295.911],
    ["M9", 74.160, 330.471],
    ["M9", 95.760, 19.431],
    ["M9", 95.760, 53.991],
    ["M9", 95.760, 88.551],
    ["M9", 95.760, 123.111],
    ["M9", 95.760, 157.671],
    ["M9", 95.760, 192.231],
    ["M9", 95.760, 226.791],
    ["M9", 95.760, 261.351],
    ["M9", 95.760, 295.911],
    ["M9", 95.760, 330.471],
    ["M9", 117.360, 19.431],
    ["M9", 117.360, 53.991],
    ["M9", 117.360, 88.551],
    ["M9", 117.360, 123.111],
    ["M9", 117.360, 157.671],
    ["M9", 117.360, 192.231],
    ["M9", 117.360, 226.791],
    ["M9", 117.360, 261.351],
    ["M9", 117.360, 295.911],
    ["M9", 117.360, 330.471],
    ["M9", 138.960, 19.431],
    ["M9", 138.960, 53.991],
    ["M9", 138.960, 88.551],
    ["M9", 138.960, 123.111],
    ["M9", 138.960, 157.671],
    ["M9", 138.960, 192.231],
    ["M9", 138.960, 226.791],
    ["M9", 138.960, 261.351],
    ["M9", 138.960, 295.911],
    ["M9", 138.960, 330.471],
    ["M9", 160.560, 19.431],
    ["M9", 160.560, 53.991],
    ["M9", 160.560, 88.551],
    ["M9", 160.560, 123.111],
    ["M9", 160.560, 157.671],
    ["M9", 160.560, 192.231],
    ["M9", 160.560, 226.791],
    ["M9", 160.560, 261.351],
    ["M9", 160.560, 295.911],
    ["M9", 160.560, 330.471],
    ["M9", 182.160, 19.431],
    ["M9", 182.160, 53.991],
    ["M9", 182.160, 88.551],
    ["M9", 182.160, 123.111],
    ["M9", 182.160, 157.671],
    ["M9", 182.160, 192.231],
    ["M9", 182.160, 226.791],
    ["M9", 182.160, 261.351],
    ["M9", 182.160, 295.911],
    ["M9", 182.160, 330.471],
    ["M9", 203.760, 19.431],
    ["M9", 203.760, 53.991],
    ["M9", 203.760, 88.551],
    ["M9", 203.760, 123.111],
    ["M9", 203.760, 157.671],
    ["M9", 203.760, 192.231],
    ["M9", 203.760, 226.791],
    ["M9", 203.760, 261.351],
    ["M9", 203.760, 295.911],
    ["M9", 203.760, 330.471],
    ["M9", 225.360, 19.431],
    ["M9", 225.360, 53.991],
    ["M9", 225.360, 88.551],
    ["M9", 225.360, 123.111],
    ["M9", 225.360, 157.671],
    ["M9", 225.360, 192.231],
    ["M9", 225.360, 226.791],
    ["M9", 225.360, 261.351],
    ["M9", 225.360, 295.911],
    ["M9", 225.360, 330.471],
]
sources.VSS = [
    ["M9", 6.160, 19.431],
    ["M9", 6.160, 53.991],
    ["M9", 6.160, 88.551],
    ["M9", 6.160, 123.111],
    ["M9", 6.160, 157.671],
    ["M9", 6.160, 192.231],
    ["M9", 6.160, 226.791],
    ["M9", 6.160, 261.351],
    ["M9", 6.160, 295.911],
    ["M9", 6.160, 330.471],
    ["M9", 27.760, 19.431],
    ["M9", 27.760, 53.991],
    ["M9", 27.760, 88.551],
    ["M9", 27.760, 123.111],
    ["M9", 27.760, 157.671],
    ["M9", 27.760, 192.231],
    ["M9", 27.760, 226.791],
    ["M9", 27.760, 261.351],
    ["M9", 27.760, 295.911],
    ["M9", 27.760, 330.471],
    ["M9", 49.360, 19.431],
    ["M9", 49.360, 53.991],
    ["M9", 49.360, 88.551],
    ["M9", 49.360, 123.111],
    ["M9", 49.360, 157.671],
    ["M9", 49.360, 192.231],
    ["M9", 49.360, 226.791],
    ["M9", 49.360, 261.351],
    ["M9", 49.360, 295.911],
    ["M9", 49.360, 330.471],
    ["M9", 70.960, 19.431],
    ["M9", 70.960, 53.991],
    ["M9", 70.960, 88.551],
    ["M9", 70.960, 123.111],
    ["M9", 70.960, 157.671],
    ["M9", 70.960, 192.231],
    ["M9", 70.960, 226.791],
    ["M9", 70.960, 261.351],
    ["M9", 70.960, 295.911],
    ["M9", 70.960, 330.471],
    ["M9", 92.560, 19.431],
    ["M9", 92.560, 53.991],
    ["M9", 92.560, 88.551],
    ["M9", 92.560, 123.111],
    ["M9", 92.560, 157.671],
    ["M9", 92.560, 192.231],
    ["M9", 92.560, 226.791],
    ["M9", 92.560, 261.351],
    ["M9", 92.560, 295.911],
    ["M9", 92.560, 330.471],
    ["M9", 114.160, 19.431],
    ["M9", 114.160, 53.991],
    ["M9", 114.160, 88.551],
    ["M9", 114.160, 123.111],
    ["M9", 114.160, 157.671],
    ["M9", 114.160, 192.231],
    ["M9", 114.160, 226.791],
    ["M9", 114.160, 261.351],
    ["M9", 114.160, 295.911],
    ["M9", 114.160, 330.471],
    ["M9", 135.760, 19.431],
    ["M9", 135.760, 53.991],
    ["M9", 135.760, 88.551],
    ["M9", 135.760, 123.111],
    ["M9", 135.760, 157.671],
    ["M9", 135.760, 192.231],
    ["M9", 135.760, 226.791],
    ["M9", 135.760, 261.351],
    ["M9", 135.760, 295.911],
    ["M9", 135.760, 330.471],
    ["M9", 157.360, 19.431],
    ["M9", 157.360, 53.991],
    ["M9", 157.360, 88.551],
    ["M9", 157.360, 123.111],
    ["M9", 157.360, 157.671],
    ["M9", 157.360, 192.231],
    ["M9", 157.360, 226.791],
    ["M9", 157.360, 261.351],
    ["M9", 157.360, 295.911],
    ["M9", 157.360, 330.471],
    ["M9", 178.960, 19.431],
    ["M9", 178.960, 53.991],
    ["M9", 178.960, 88.551],
    ["M9", 178.960, 123.111],
    ["M9", 178.960, 157.671],
    ["M9", 178.960, 192.231],
    ["M9", 178.960, 226.791],
    ["M9", 178.960, 261.351],
    ["M9", 178.960, 295.911],
    ["M9", 178.960, 330.471],
    ["M9", 200.560, 19.431],
    ["M9", 200.560, 53.991],
    ["M9", 200.560, 88.551],
    ["M9", 200.560, 123.111],
    ["M9", 200.560, 157.671],
    ["M9", 200.560, 192.231],
    ["M9", 200.560, 226.791],
    ["M9", 200.560, 261.351],
    ["M9", 200.560, 295.911],
    ["M9", 200.560, 330.471],
    ["M9", 222.160, 19.431],
    ["M9", 222.160, 53.991],
    ["M9", 222.160, 88.551],
    ["M9", 222.160, 123.111],
    ["M9", 222.160, 157.671],
    ["M9", 222.160, 192.231],
    ["M9", 222.160, 226.791],
    ["M9", 222.160, 261.351],
    ["M9", 222.160, 295.911],
    ["M9", 222.160, 330.471],
]
