# Bump feed points of opu_cluster, written by flow/cluster/bumps.tcl from the floorplan and copied here; regenerate with make floorplan-cluster when the outline changes.
[power]
sources.VDD = [
  ["M9", 24.400, 29.870],
  ["M9", 24.400, 24.670],
  ["M9", 24.400, 19.470],
  ["M9", 19.200, 29.870],
  ["M9", 19.200, 24.670],
  ["M9", 19.200, 19.470],
  ["M9", 14.000, 29.870],
  ["M9", 14.000, 24.670],
  ["M9", 14.000, 19.470],
  ["M9", 24.400, 128.670],
  ["M9", 24.400, 123.470],
  ["M9", 24.400, 118.270],
  ["M9", 19.200, 128.670],
  ["M9", 19.200, 123.470],
  ["M9", 19.200, 118.270],
  ["M9", 14.000, 128.670],
  ["M9", 14.000, 123.470],
  ["M9", 14.000, 118.270],
  ["M9", 24.400, 227.470],
  ["M9", 24.400, 222.270],
  ["M9", 24.400, 217.070],
  ["M9", 19.200, 227.470],
  ["M9", 19.200, 222.270],
  ["M9", 19.200, 217.070],
  ["M9", 14.000, 227.470],
  ["M9", 14.000, 222.270],
  ["M9", 14.000, 217.070],
  ["M9", 24.400, 326.270],
  ["M9", 24.400, 321.070],
  ["M9", 24.400, 315.870],
  ["M9", 19.200, 326.270],
  ["M9", 19.200, 321.070],
  ["M9", 19.200, 315.870],
  ["M9", 14.000, 326.270],
  ["M9", 14.000, 321.070],
  ["M9", 14.000, 315.870],
  ["M9", 24.400, 430.270],
  ["M9", 24.400, 425.070],
  ["M9", 24.400, 419.870],
  ["M9", 24.400, 414.670],
  ["M9", 19.200, 430.270],
  ["M9", 19.200, 425.070],
  ["M9", 19.200, 419.870],
  ["M9", 19.200, 414.670],
  ["M9", 14.000, 430.270],
  ["M9", 14.000, 425.070],
  ["M9", 14.000, 419.870],
  ["M9", 14.000, 414.670],
  ["M9", 76.400, 76.670],
  ["M9", 76.400, 71.470],
  ["M9", 76.400, 66.270],
  ["M9", 71.200, 76.670],
  ["M9", 71.200, 71.470],
  ["M9", 71.200, 66.270],
  ["M9", 66.000, 76.670],
  ["M9", 66.000, 71.470],
  ["M9", 66.000, 66.270],
  ["M9", 76.400, 175.470],
  ["M9", 76.400, 170.270],
  ["M9", 76.400, 165.070],
  ["M9", 71.200, 175.470],
  ["M9", 71.200, 170.270],
  ["M9", 71.200, 165.070],
  ["M9", 66.000, 175.470],
  ["M9", 66.000, 170.270],
  ["M9", 66.000, 165.070],
  ["M9", 76.400, 279.470],
  ["M9", 76.400, 274.270],
  ["M9", 76.400, 269.070],
  ["M9", 71.200, 279.470],
  ["M9", 71.200, 274.270],
  ["M9", 71.200, 269.070],
  ["M9", 66.000, 279.470],
  ["M9", 66.000, 274.270],
  ["M9", 66.000, 269.070],
  ["M9", 76.400, 378.270],
  ["M9", 76.400, 373.070],
  ["M9", 76.400, 367.870],
  ["M9", 71.200, 378.270],
  ["M9", 71.200, 373.070],
  ["M9", 71.200, 367.870],
  ["M9", 66.000, 378.270],
  ["M9", 66.000, 373.070],
  ["M9", 66.000, 367.870],
  ["M9", 123.200, 29.870],
  ["M9", 123.200, 24.670],
  ["M9", 123.200, 19.470],
  ["M9", 118.000, 29.870],
  ["M9", 118.000, 24.670],
  ["M9", 118.000, 19.470],
  ["M9", 112.800, 29.870],
  ["M9", 112.800, 24.670],
  ["M9", 112.800, 19.470],
  ["M9", 123.200, 128.670],
  ["M9", 123.200, 123.470],
  ["M9", 123.200, 118.270],
  ["M9", 118.000, 128.670],
  ["M9", 118.000, 123.470],
  ["M9", 118.000, 118.270],
  ["M9", 112.800, 128.670],
  ["M9", 112.800, 123.470],
  ["M9", 112.800, 118.270],
  ["M9", 123.200, 227.470],
  ["M9", 123.200, 222.270],
  ["M9", 123.200, 217.070],
  ["M9", 118.000, 227.470],
  ["M9", 118.000, 222.270],
  ["M9", 118.000, 217.070],
  ["M9", 112.800, 227.470],
  ["M9", 112.800, 222.270],
  ["M9", 112.800, 217.070],
  ["M9", 123.200, 326.270],
  ["M9", 123.200, 321.070],
  ["M9", 123.200, 315.870],
  ["M9", 118.000, 326.270],
  ["M9", 118.000, 321.070],
  ["M9", 118.000, 315.870],
  ["M9", 112.800, 326.270],
  ["M9", 112.800, 321.070],
  ["M9", 112.800, 315.870],
  ["M9", 123.200, 430.270],
  ["M9", 123.200, 425.070],
  ["M9", 123.200, 419.870],
  ["M9", 123.200, 414.670],
  ["M9", 118.000, 430.270],
  ["M9", 118.000, 425.070],
  ["M9", 118.000, 419.870],
  ["M9", 118.000, 414.670],
  ["M9", 112.800, 430.270],
  ["M9", 112.800, 425.070],
  ["M9", 112.800, 419.870],
  ["M9", 112.800, 414.670],
  ["M9", 175.200, 76.670],
  ["M9", 175.200, 71.470],
  ["M9", 175.200, 66.270],
  ["M9", 170.000, 76.670],
  ["M9", 170.000, 71.470],
  ["M9", 170.000, 66.270],
  ["M9", 164.800, 76.670],
  ["M9", 164.800, 71.470],
  ["M9", 164.800, 66.270],
  ["M9", 175.200, 175.470],
  ["M9", 175.200, 170.270],
  ["M9", 175.200, 165.070],
  ["M9", 170.000, 175.470],
  ["M9", 170.000, 170.270],
  ["M9", 170.000, 165.070],
  ["M9", 164.800, 175.470],
  ["M9", 164.800, 170.270],
  ["M9", 164.800, 165.070],
  ["M9", 175.200, 279.470],
  ["M9", 175.200, 274.270],
  ["M9", 175.200, 269.070],
  ["M9", 170.000, 279.470],
  ["M9", 170.000, 274.270],
  ["M9", 170.000, 269.070],
  ["M9", 164.800, 279.470],
  ["M9", 164.800, 274.270],
  ["M9", 164.800, 269.070],
  ["M9", 175.200, 378.270],
  ["M9", 175.200, 373.070],
  ["M9", 175.200, 367.870],
  ["M9", 170.000, 378.270],
  ["M9", 170.000, 373.070],
  ["M9", 170.000, 367.870],
  ["M9", 164.800, 378.270],
  ["M9", 164.800, 373.070],
  ["M9", 164.800, 367.870],
  ["M9", 227.200, 29.870],
  ["M9", 227.200, 24.670],
  ["M9", 227.200, 19.470],
  ["M9", 222.000, 29.870],
  ["M9", 222.000, 24.670],
  ["M9", 222.000, 19.470],
  ["M9", 216.800, 29.870],
  ["M9", 216.800, 24.670],
  ["M9", 216.800, 19.470],
  ["M9", 211.600, 29.870],
  ["M9", 211.600, 24.670],
  ["M9", 211.600, 19.470],
  ["M9", 227.200, 128.670],
  ["M9", 227.200, 123.470],
  ["M9", 227.200, 118.270],
  ["M9", 222.000, 128.670],
  ["M9", 222.000, 123.470],
  ["M9", 222.000, 118.270],
  ["M9", 216.800, 128.670],
  ["M9", 216.800, 123.470],
  ["M9", 216.800, 118.270],
  ["M9", 211.600, 128.670],
  ["M9", 211.600, 123.470],
  ["M9", 211.600, 118.270],
  ["M9", 227.200, 227.470],
  ["M9", 227.200, 222.270],
  ["M9", 227.200, 217.070],
  ["M9", 222.000, 227.470],
  ["M9", 222.000, 222.270],
  ["M9", 222.000, 217.070],
  ["M9", 216.800, 227.470],
  ["M9", 216.800, 222.270],
  ["M9", 216.800, 217.070],
  ["M9", 211.600, 227.470],
  ["M9", 211.600, 222.270],
  ["M9", 211.600, 217.070],
  ["M9", 227.200, 326.270],
  ["M9", 227.200, 321.070],
  ["M9", 227.200, 315.870],
  ["M9", 222.000, 326.270],
  ["M9", 222.000, 321.070],
  ["M9", 222.000, 315.870],
  ["M9", 216.800, 326.270],
  ["M9", 216.800, 321.070],
  ["M9", 216.800, 315.870],
  ["M9", 211.600, 326.270],
  ["M9", 211.600, 321.070],
  ["M9", 211.600, 315.870],
  ["M9", 227.200, 430.270],
  ["M9", 227.200, 425.070],
  ["M9", 227.200, 419.870],
  ["M9", 227.200, 414.670],
  ["M9", 222.000, 430.270],
  ["M9", 222.000, 425.070],
  ["M9", 222.000, 419.870],
  ["M9", 222.000, 414.670],
  ["M9", 216.800, 430.270],
  ["M9", 216.800, 425.070],
  ["M9", 216.800, 419.870],
  ["M9", 216.800, 414.670],
  ["M9", 211.600, 430.270],
  ["M9", 211.600, 425.070],
  ["M9", 211.600, 419.870],
  ["M9", 211.600, 414.670],
  ["M9", 274.000, 76.670],
  ["M9", 274.000, 71.470],
  ["M9", 274.000, 66.270],
  ["M9", 268.800, 76.670],
  ["M9", 268.800, 71.470],
  ["M9", 268.800, 66.270],
  ["M9", 263.600, 76.670],
  ["M9", 263.600, 71.470],
  ["M9", 263.600, 66.270],
  ["M9", 274.000, 175.470],
  ["M9", 274.000, 170.270],
  ["M9", 274.000, 165.070],
  ["M9", 268.800, 175.470],
  ["M9", 268.800, 170.270],
  ["M9", 268.800, 165.070],
  ["M9", 263.600, 175.470],
  ["M9", 263.600, 170.270],
  ["M9", 263.600, 165.070],
  ["M9", 274.000, 279.470],
  ["M9", 274.000, 274.270],
  ["M9", 274.000, 269.070],
  ["M9", 268.800, 279.470],
  ["M9", 268.800, 274.270],
  ["M9", 268.800, 269.070],
  ["M9", 263.600, 279.470],
  ["M9", 263.600, 274.270],
  ["M9", 263.600, 269.070],
  ["M9", 274.000, 378.270],
  ["M9", 274.000, 373.070],
  ["M9", 274.000, 367.870],
  ["M9", 268.800, 378.270],
  ["M9", 268.800, 373.070],
  ["M9", 268.800, 367.870],
  ["M9", 263.600, 378.270],
  ["M9", 263.600, 373.070],
  ["M9", 263.600, 367.870],
  ["M9", 326.000, 29.870],
  ["M9", 326.000, 24.670],
  ["M9", 326.000, 19.470],
  ["M9", 320.800, 29.870],
  ["M9", 320.800, 24.670],
  ["M9", 320.800, 19.470],
  ["M9", 315.600, 29.870],
  ["M9", 315.600, 24.670],
  ["M9", 315.600, 19.470],
  ["M9", 326.000, 128.670],
  ["M9", 326.000, 123.470],
  ["M9", 326.000, 118.270],
  ["M9", 320.800, 128.670],
  ["M9", 320.800, 123.470],
  ["M9", 320.800, 118.270],
  ["M9", 315.600, 128.670],
  ["M9", 315.600, 123.470],
  ["M9", 315.600, 118.270],
  ["M9", 326.000, 227.470],
  ["M9", 326.000, 222.270],
  ["M9", 326.000, 217.070],
  ["M9", 320.800, 227.470],
  ["M9", 320.800, 222.270],
  ["M9", 320.800, 217.070],
  ["M9", 315.600, 227.470],
  ["M9", 315.600, 222.270],
  ["M9", 315.600, 217.070],
  ["M9", 326.000, 326.270],
  ["M9", 326.000, 321.070],
  ["M9", 326.000, 315.870],
  ["M9", 320.800, 326.270],
  ["M9", 320.800, 321.070],
  ["M9", 320.800, 315.870],
  ["M9", 315.600, 326.270],
  ["M9", 315.600, 321.070],
  ["M9", 315.600, 315.870],
  ["M9", 326.000, 430.270],
  ["M9", 326.000, 425.070],
  ["M9", 326.000, 419.870],
  ["M9", 326.000, 414.670],
  ["M9", 320.800, 430.270],
  ["M9", 320.800, 425.070],
  ["M9", 320.800, 419.870],
  ["M9", 320.800, 414.670],
  ["M9", 315.600, 430.270],
  ["M9", 315.600, 425.070],
  ["M9", 315.600, 419.870],
  ["M9", 315.600, 414.670],
  ["M9", 372.800, 76.670],
  ["M9", 372.800, 71.470],
  ["M9", 372.800, 66.270],
  ["M9", 367.600, 76.670],
  ["M9", 367.600, 71.470],
  ["M9", 367.600, 66.270],
  ["M9", 362.400, 76.670],
  ["M9", 362.400, 71.470],
  ["M9", 362.400, 66.270],
  ["M9", 372.800, 175.470],
  ["M9", 372.800, 170.270],
  ["M9", 372.800, 165.070],
  ["M9", 367.600, 175.470],
  ["M9", 367.600, 170.270],
  ["M9", 367.600, 165.070],
  ["M9", 362.400, 175.470],
  ["M9", 362.400, 170.270],
  ["M9", 362.400, 165.070],
  ["M9", 372.800, 279.470],
  ["M9", 372.800, 274.270],
  ["M9", 372.800, 269.070],
  ["M9", 367.600, 279.470],
  ["M9", 367.600, 274.270],
  ["M9", 367.600, 269.070],
  ["M9", 362.400, 279.470],
  ["M9", 362.400, 274.270],
  ["M9", 362.400, 269.070],
  ["M9", 372.800, 378.270],
  ["M9", 372.800, 373.070],
  ["M9", 372.800, 367.870],
  ["M9", 367.600, 378.270],
  ["M9", 367.600, 373.070],
  ["M9", 367.600, 367.870],
  ["M9", 362.400, 378.270],
  ["M9", 362.400, 373.070],
  ["M9", 362.400, 367.870],
  ["M9", 424.800, 29.870],
  ["M9", 424.800, 24.670],
  ["M9", 424.800, 19.470],
  ["M9", 419.600, 29.870],
  ["M9", 419.600, 24.670],
  ["M9", 419.600, 19.470],
  ["M9", 414.400, 29.870],
  ["M9", 414.400, 24.670],
  ["M9", 414.400, 19.470],
  ["M9", 424.800, 128.670],
  ["M9", 424.800, 123.470],
  ["M9", 424.800, 118.270],
  ["M9", 419.600, 128.670],
  ["M9", 419.600, 123.470],
  ["M9", 419.600, 118.270],
  ["M9", 414.400, 128.670],
  ["M9", 414.400, 123.470],
  ["M9", 414.400, 118.270],
  ["M9", 424.800, 227.470],
  ["M9", 424.800, 222.270],
  ["M9", 424.800, 217.070],
  ["M9", 419.600, 227.470],
  ["M9", 419.600, 222.270],
  ["M9", 419.600, 217.070],
  ["M9", 414.400, 227.470],
  ["M9", 414.400, 222.270],
  ["M9", 414.400, 217.070],
  ["M9", 424.800, 326.270],
  ["M9", 424.800, 321.070],
  ["M9", 424.800, 315.870],
  ["M9", 419.600, 326.270],
  ["M9", 419.600, 321.070],
  ["M9", 419.600, 315.870],
  ["M9", 414.400, 326.270],
  ["M9", 414.400, 321.070],
  ["M9", 414.400, 315.870],
  ["M9", 424.800, 430.270],
  ["M9", 424.800, 425.070],
  ["M9", 424.800, 419.870],
  ["M9", 424.800, 414.670],
  ["M9", 419.600, 430.270],
  ["M9", 419.600, 425.070],
  ["M9", 419.600, 419.870],
  ["M9", 419.600, 414.670],
  ["M9", 414.400, 430.270],
  ["M9", 414.400, 425.070],
  ["M9", 414.400, 419.870],
  ["M9", 414.400, 414.670],
]
sources.VSS = [
  ["M9", 27.000, 79.270],
  ["M9", 27.000, 74.070],
  ["M9", 27.000, 68.870],
  ["M9", 21.800, 79.270],
  ["M9", 21.800, 74.070],
  ["M9", 21.800, 68.870],
  ["M9", 16.600, 79.270],
  ["M9", 16.600, 74.070],
  ["M9", 16.600, 68.870],
  ["M9", 27.000, 178.070],
  ["M9", 27.000, 172.870],
  ["M9", 27.000, 167.670],
  ["M9", 21.800, 178.070],
  ["M9", 21.800, 172.870],
  ["M9", 21.800, 167.670],
  ["M9", 16.600, 178.070],
  ["M9", 16.600, 172.870],
  ["M9", 16.600, 167.670],
  ["M9", 27.000, 276.870],
  ["M9", 27.000, 271.670],
  ["M9", 27.000, 266.470],
  ["M9", 21.800, 276.870],
  ["M9", 21.800, 271.670],
  ["M9", 21.800, 266.470],
  ["M9", 16.600, 276.870],
  ["M9", 16.600, 271.670],
  ["M9", 16.600, 266.470],
  ["M9", 27.000, 375.670],
  ["M9", 27.000, 370.470],
  ["M9", 27.000, 365.270],
  ["M9", 21.800, 375.670],
  ["M9", 21.800, 370.470],
  ["M9", 21.800, 365.270],
  ["M9", 16.600, 375.670],
  ["M9", 16.600, 370.470],
  ["M9", 16.600, 365.270],
  ["M9", 73.800, 27.270],
  ["M9", 73.800, 22.070],
  ["M9", 73.800, 16.870],
  ["M9", 68.600, 27.270],
  ["M9", 68.600, 22.070],
  ["M9", 68.600, 16.870],
  ["M9", 63.400, 27.270],
  ["M9", 63.400, 22.070],
  ["M9", 63.400, 16.870],
  ["M9", 73.800, 126.070],
  ["M9", 73.800, 120.870],
  ["M9", 73.800, 115.670],
  ["M9", 68.600, 126.070],
  ["M9", 68.600, 120.870],
  ["M9", 68.600, 115.670],
  ["M9", 63.400, 126.070],
  ["M9", 63.400, 120.870],
  ["M9", 63.400, 115.670],
  ["M9", 73.800, 230.070],
  ["M9", 73.800, 224.870],
  ["M9", 73.800, 219.670],
  ["M9", 68.600, 230.070],
  ["M9", 68.600, 224.870],
  ["M9", 68.600, 219.670],
  ["M9", 63.400, 230.070],
  ["M9", 63.400, 224.870],
  ["M9", 63.400, 219.670],
  ["M9", 73.800, 328.870],
  ["M9", 73.800, 323.670],
  ["M9", 73.800, 318.470],
  ["M9", 68.600, 328.870],
  ["M9", 68.600, 323.670],
  ["M9", 68.600, 318.470],
  ["M9", 63.400, 328.870],
  ["M9", 63.400, 323.670],
  ["M9", 63.400, 318.470],
  ["M9", 73.800, 427.670],
  ["M9", 73.800, 422.470],
  ["M9", 73.800, 417.270],
  ["M9", 68.600, 427.670],
  ["M9", 68.600, 422.470],
  ["M9", 68.600, 417.270],
  ["M9", 63.400, 427.670],
  ["M9", 63.400, 422.470],
  ["M9", 63.400, 417.270],
  ["M9", 125.800, 79.270],
  ["M9", 125.800, 74.070],
  ["M9", 125.800, 68.870],
  ["M9", 120.600, 79.270],
  ["M9", 120.600, 74.070],
  ["M9", 120.600, 68.870],
  ["M9", 115.400, 79.270],
  ["M9", 115.400, 74.070],
  ["M9", 115.400, 68.870],
  ["M9", 125.800, 178.070],
  ["M9", 125.800, 172.870],
  ["M9", 125.800, 167.670],
  ["M9", 120.600, 178.070],
  ["M9", 120.600, 172.870],
  ["M9", 120.600, 167.670],
  ["M9", 115.400, 178.070],
  ["M9", 115.400, 172.870],
  ["M9", 115.400, 167.670],
  ["M9", 125.800, 276.870],
  ["M9", 125.800, 271.670],
  ["M9", 125.800, 266.470],
  ["M9", 120.600, 276.870],
  ["M9", 120.600, 271.670],
  ["M9", 120.600, 266.470],
  ["M9", 115.400, 276.870],
  ["M9", 115.400, 271.670],
  ["M9", 115.400, 266.470],
  ["M9", 125.800, 375.670],
  ["M9", 125.800, 370.470],
  ["M9", 125.800, 365.270],
  ["M9", 120.600, 375.670],
  ["M9", 120.600, 370.470],
  ["M9", 120.600, 365.270],
  ["M9", 115.400, 375.670],
  ["M9", 115.400, 370.470],
  ["M9", 115.400, 365.270],
  ["M9", 172.600, 27.270],
  ["M9", 172.600, 22.070],
  ["M9", 172.600, 16.870],
  ["M9", 167.400, 27.270],
  ["M9", 167.400, 22.070],
  ["M9", 167.400, 16.870],
  ["M9", 162.200, 27.270],
  ["M9", 162.200, 22.070],
  ["M9", 162.200, 16.870],
  ["M9", 172.600, 126.070],
  ["M9", 172.600, 120.870],
  ["M9", 172.600, 115.670],
  ["M9", 167.400, 126.070],
  ["M9", 167.400, 120.870],
  ["M9", 167.400, 115.670],
  ["M9", 162.200, 126.070],
  ["M9", 162.200, 120.870],
  ["M9", 162.200, 115.670],
  ["M9", 172.600, 230.070],
  ["M9", 172.600, 224.870],
  ["M9", 172.600, 219.670],
  ["M9", 167.400, 230.070],
  ["M9", 167.400, 224.870],
  ["M9", 167.400, 219.670],
  ["M9", 162.200, 230.070],
  ["M9", 162.200, 224.870],
  ["M9", 162.200, 219.670],
  ["M9", 172.600, 328.870],
  ["M9", 172.600, 323.670],
  ["M9", 172.600, 318.470],
  ["M9", 167.400, 328.870],
  ["M9", 167.400, 323.670],
  ["M9", 167.400, 318.470],
  ["M9", 162.200, 328.870],
  ["M9", 162.200, 323.670],
  ["M9", 162.200, 318.470],
  ["M9", 172.600, 427.670],
  ["M9", 172.600, 422.470],
  ["M9", 172.600, 417.270],
  ["M9", 167.400, 427.670],
  ["M9", 167.400, 422.470],
  ["M9", 167.400, 417.270],
  ["M9", 162.200, 427.670],
  ["M9", 162.200, 422.470],
  ["M9", 162.200, 417.270],
  ["M9", 224.600, 79.270],
  ["M9", 224.600, 74.070],
  ["M9", 224.600, 68.870],
  ["M9", 219.400, 79.270],
  ["M9", 219.400, 74.070],
  ["M9", 219.400, 68.870],
  ["M9", 214.200, 79.270],
  ["M9", 214.200, 74.070],
  ["M9", 214.200, 68.870],
  ["M9", 224.600, 178.070],
  ["M9", 224.600, 172.870],
  ["M9", 224.600, 167.670],
  ["M9", 219.400, 178.070],
  ["M9", 219.400, 172.870],
  ["M9", 219.400, 167.670],
  ["M9", 214.200, 178.070],
  ["M9", 214.200, 172.870],
  ["M9", 214.200, 167.670],
  ["M9", 224.600, 276.870],
  ["M9", 224.600, 271.670],
  ["M9", 224.600, 266.470],
  ["M9", 219.400, 276.870],
  ["M9", 219.400, 271.670],
  ["M9", 219.400, 266.470],
  ["M9", 214.200, 276.870],
  ["M9", 214.200, 271.670],
  ["M9", 214.200, 266.470],
  ["M9", 224.600, 375.670],
  ["M9", 224.600, 370.470],
  ["M9", 224.600, 365.270],
  ["M9", 219.400, 375.670],
  ["M9", 219.400, 370.470],
  ["M9", 219.400, 365.270],
  ["M9", 214.200, 375.670],
  ["M9", 214.200, 370.470],
  ["M9", 214.200, 365.270],
  ["M9", 276.600, 27.270],
  ["M9", 276.600, 22.070],
  ["M9", 276.600, 16.870],
  ["M9", 271.400, 27.270],
  ["M9", 271.400, 22.070],
  ["M9", 271.400, 16.870],
  ["M9", 266.200, 27.270],
  ["M9", 266.200, 22.070],
  ["M9", 266.200, 16.870],
  ["M9", 276.600, 126.070],
  ["M9", 276.600, 120.870],
  ["M9", 276.600, 115.670],
  ["M9", 271.400, 126.070],
  ["M9", 271.400, 120.870],
  ["M9", 271.400, 115.670],
  ["M9", 266.200, 126.070],
  ["M9", 266.200, 120.870],
  ["M9", 266.200, 115.670],
  ["M9", 276.600, 230.070],
  ["M9", 276.600, 224.870],
  ["M9", 276.600, 219.670],
  ["M9", 271.400, 230.070],
  ["M9", 271.400, 224.870],
  ["M9", 271.400, 219.670],
  ["M9", 266.200, 230.070],
  ["M9", 266.200, 224.870],
  ["M9", 266.200, 219.670],
  ["M9", 276.600, 328.870],
  ["M9", 276.600, 323.670],
  ["M9", 276.600, 318.470],
  ["M9", 271.400, 328.870],
  ["M9", 271.400, 323.670],
  ["M9", 271.400, 318.470],
  ["M9", 266.200, 328.870],
  ["M9", 266.200, 323.670],
  ["M9", 266.200, 318.470],
  ["M9", 276.600, 427.670],
  ["M9", 276.600, 422.470],
  ["M9", 276.600, 417.270],
  ["M9", 271.400, 427.670],
  ["M9", 271.400, 422.470],
  ["M9", 271.400, 417.270],
  ["M9", 266.200, 427.670],
  ["M9", 266.200, 422.470],
  ["M9", 266.200, 417.270],
  ["M9", 323.400, 79.270],
  ["M9", 323.400, 74.070],
  ["M9", 323.400, 68.870],
  ["M9", 318.200, 79.270],
  ["M9", 318.200, 74.070],
  ["M9", 318.200, 68.870],
  ["M9", 313.000, 79.270],
  ["M9", 313.000, 74.070],
  ["M9", 313.000, 68.870],
  ["M9", 323.400, 178.070],
  ["M9", 323.400, 172.870],
  ["M9", 323.400, 167.670],
  ["M9", 318.200, 178.070],
  ["M9", 318.200, 172.870],
  ["M9", 318.200, 167.670],
  ["M9", 313.000, 178.070],
  ["M9", 313.000, 172.870],
  ["M9", 313.000, 167.670],
  ["M9", 323.400, 276.870],
  ["M9", 323.400, 271.670],
  ["M9", 323.400, 266.470],
  ["M9", 318.200, 276.870],
  ["M9", 318.200, 271.670],
  ["M9", 318.200, 266.470],
  ["M9", 313.000, 276.870],
  ["M9", 313.000, 271.670],
  ["M9", 313.000, 266.470],
  ["M9", 323.400, 375.670],
  ["M9", 323.400, 370.470],
  ["M9", 323.400, 365.270],
  ["M9", 318.200, 375.670],
  ["M9", 318.200, 370.470],
  ["M9", 318.200, 365.270],
  ["M9", 313.000, 375.670],
  ["M9", 313.000, 370.470],
  ["M9", 313.000, 365.270],
  ["M9", 375.400, 27.270],
  ["M9", 375.400, 22.070],
  ["M9", 375.400, 16.870],
  ["M9", 370.200, 27.270],
  ["M9", 370.200, 22.070],
  ["M9", 370.200, 16.870],
  ["M9", 365.000, 27.270],
  ["M9", 365.000, 22.070],
  ["M9", 365.000, 16.870],
  ["M9", 375.400, 126.070],
  ["M9", 375.400, 120.870],
  ["M9", 375.400, 115.670],
  ["M9", 370.200, 126.070],
  ["M9", 370.200, 120.870],
  ["M9", 370.200, 115.670],
  ["M9", 365.000, 126.070],
  ["M9", 365.000, 120.870],
  ["M9", 365.000, 115.670],
  ["M9", 375.400, 230.070],
  ["M9", 375.400, 224.870],
  ["M9", 375.400, 219.670],
  ["M9", 370.200, 230.070],
  ["M9", 370.200, 224.870],
  ["M9", 370.200, 219.670],
  ["M9", 365.000, 230.070],
  ["M9", 365.000, 224.870],
  ["M9", 365.000, 219.670],
  ["M9", 375.400, 328.870],
  ["M9", 375.400, 323.670],
  ["M9", 375.400, 318.470],
  ["M9", 370.200, 328.870],
  ["M9", 370.200, 323.670],
  ["M9", 370.200, 318.470],
  ["M9", 365.000, 328.870],
  ["M9", 365.000, 323.670],
  ["M9", 365.000, 318.470],
  ["M9", 375.400, 427.670],
  ["M9", 375.400, 422.470],
  ["M9", 375.400, 417.270],
  ["M9", 370.200, 427.670],
  ["M9", 370.200, 422.470],
  ["M9", 370.200, 417.270],
  ["M9", 365.000, 427.670],
  ["M9", 365.000, 422.470],
  ["M9", 365.000, 417.270],
  ["M9", 427.400, 79.270],
  ["M9", 427.400, 74.070],
  ["M9", 427.400, 68.870],
  ["M9", 422.200, 79.270],
  ["M9", 422.200, 74.070],
  ["M9", 422.200, 68.870],
  ["M9", 417.000, 79.270],
  ["M9", 417.000, 74.070],
  ["M9", 417.000, 68.870],
  ["M9", 411.800, 79.270],
  ["M9", 411.800, 74.070],
  ["M9", 411.800, 68.870],
  ["M9", 427.400, 178.070],
  ["M9", 427.400, 172.870],
  ["M9", 427.400, 167.670],
  ["M9", 422.200, 178.070],
  ["M9", 422.200, 172.870],
  ["M9", 422.200, 167.670],
  ["M9", 417.000, 178.070],
  ["M9", 417.000, 172.870],
  ["M9", 417.000, 167.670],
  ["M9", 411.800, 178.070],
  ["M9", 411.800, 172.870],
  ["M9", 411.800, 167.670],
  ["M9", 427.400, 276.870],
  ["M9", 427.400, 271.670],
  ["M9", 427.400, 266.470],
  ["M9", 422.200, 276.870],
  ["M9", 422.200, 271.670],
  ["M9", 422.200, 266.470],
  ["M9", 417.000, 276.870],
  ["M9", 417.000, 271.670],
  ["M9", 417.000, 266.470],
  ["M9", 411.800, 276.870],
  ["M9", 411.800, 271.670],
  ["M9", 411.800, 266.470],
  ["M9", 427.400, 375.670],
  ["M9", 427.400, 370.470],
  ["M9", 427.400, 365.270],
  ["M9", 422.200, 375.670],
  ["M9", 422.200, 370.470],
  ["M9", 422.200, 365.270],
  ["M9", 417.000, 375.670],
  ["M9", 417.000, 370.470],
  ["M9", 417.000, 365.270],
  ["M9", 411.800, 375.670],
  ["M9", 411.800, 370.470],
  ["M9", 411.800, 365.270],
]
