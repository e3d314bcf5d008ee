[power]
# Bump feed points, written by flow/scripts/cluster_bumps.tcl from the die of 425.744 x 348.952 um
# VDD: 56 bumps, 420 points
sources.VDD = [
  ["M9", 27.880, 17.0],
  ["M9", 27.880, 21.0],
  ["M9", 27.880, 25.0],
  ["M9", 27.880, 29.0],
  ["M9", 27.880, 33.0],
  ["M9", 17.080, 17.0],
  ["M9", 17.080, 21.0],
  ["M9", 17.080, 25.0],
  ["M9", 17.080, 29.0],
  ["M9", 17.080, 33.0],
  ["M9", 27.880, 67.0],
  ["M9", 27.880, 71.0],
  ["M9", 27.880, 75.0],
  ["M9", 27.880, 79.0],
  ["M9", 27.880, 83.0],
  ["M9", 17.080, 67.0],
  ["M9", 17.080, 71.0],
  ["M9", 17.080, 75.0],
  ["M9", 17.080, 79.0],
  ["M9", 17.080, 83.0],
  ["M9", 27.880, 117.0],
  ["M9", 27.880, 121.0],
  ["M9", 27.880, 125.0],
  ["M9", 27.880, 129.0],
  ["M9", 27.880, 133.0],
  ["M9", 17.080, 117.0],
  ["M9", 17.080, 121.0],
  ["M9", 17.080, 125.0],
  ["M9", 17.080, 129.0],
  ["M9", 17.080, 133.0],
  ["M9", 27.880, 167.0],
  ["M9", 27.880, 171.0],
  ["M9", 27.880, 175.0],
  ["M9", 27.880, 179.0],
  ["M9", 27.880, 183.0],
  ["M9", 17.080, 167.0],
  ["M9", 17.080, 171.0],
  ["M9", 17.080, 175.0],
  ["M9", 17.080, 179.0],
  ["M9", 17.080, 183.0],
  ["M9", 27.880, 217.0],
  ["M9", 27.880, 221.0],
  ["M9", 27.880, 225.0],
  ["M9", 27.880, 229.0],
  ["M9", 27.880, 233.0],
  ["M9", 17.080, 217.0],
  ["M9", 17.080, 221.0],
  ["M9", 17.080, 225.0],
  ["M9", 17.080, 229.0],
  ["M9", 17.080, 233.0],
  ["M9", 27.880, 267.0],
  ["M9", 27.880, 271.0],
  ["M9", 27.880, 275.0],
  ["M9", 27.880, 279.0],
  ["M9", 27.880, 283.0],
  ["M9", 17.080, 267.0],
  ["M9", 17.080, 271.0],
  ["M9", 17.080, 275.0],
  ["M9", 17.080, 279.0],
  ["M9", 17.080, 283.0],
  ["M9", 27.880, 317.0],
  ["M9", 27.880, 321.0],
  ["M9", 27.880, 325.0],
  ["M9", 27.880, 329.0],
  ["M9", 27.880, 333.0],
  ["M9", 17.080, 317.0],
  ["M9", 17.080, 321.0],
  ["M9", 17.080, 325.0],
  ["M9", 17.080, 329.0],
  ["M9", 17.080, 333.0],
  ["M9", 81.880, 17.0],
  ["M9", 81.880, 21.0],
  ["M9", 81.880, 25.0],
  ["M9", 81.880, 29.0],
  ["M9", 81.880, 33.0],
  ["M9", 71.080, 17.0],
  ["M9", 71.080, 21.0],
  ["M9", 71.080, 25.0],
  ["M9", 71.080, 29.0],
  ["M9", 71.080, 33.0],
  ["M9", 81.880, 67.0],
  ["M9", 81.880, 71.0],
  ["M9", 81.880, 75.0],
  ["M9", 81.880, 79.0],
  ["M9", 81.880, 83.0],
  ["M9", 71.080, 67.0],
  ["M9", 71.080, 71.0],
  ["M9", 71.080, 75.0],
  ["M9", 71.080, 79.0],
  ["M9", 71.080, 83.0],
  ["M9", 81.880, 117.0],
  ["M9", 81.880, 121.0],
  ["M9", 81.880, 125.0],
  ["M9", 81.880, 129.0],
  ["M9", 81.880, 133.0],
  ["M9", 71.080, 117.0],
  ["M9", 71.080, 121.0],
  ["M9", 71.080, 125.0],
  ["M9", 71.080, 129.0],
  ["M9", 71.080, 133.0],
  ["M9", 81.880, 167.0],
  ["M9", 81.880, 171.0],
  ["M9", 81.880, 175.0],
  ["M9", 81.880, 179.0],
  ["M9", 81.880, 183.0],
  ["M9", 71.080, 167.0],
  ["M9", 71.080, 171.0],
  ["M9", 71.080, 175.0],
  ["M9", 71.080, 179.0],
  ["M9", 71.080, 183.0],
  ["M9", 81.880, 217.0],
  ["M9", 81.880, 221.0],
  ["M9", 81.880, 225.0],
  ["M9", 81.880, 229.0],
  ["M9", 81.880, 233.0],
  ["M9", 71.080, 217.0],
  ["M9", 71.080, 221.0],
  ["M9", 71.080, 225.0],
  ["M9", 71.080, 229.0],
  ["M9", 71.080, 233.0],
  ["M9", 81.880, 267.0],
  ["M9", 81.880, 271.0],
  ["M9", 81.880, 275.0],
  ["M9", 81.880, 279.0],
  ["M9", 81.880, 283.0],
  ["M9", 71.080, 267.0],
  ["M9", 71.080, 271.0],
  ["M9", 71.080, 275.0],
  ["M9", 71.080, 279.0],
  ["M9", 71.080, 283.0],
  ["M9", 81.880, 317.0],
  ["M9", 81.880, 321.0],
  ["M9", 81.880, 325.0],
  ["M9", 81.880, 329.0],
  ["M9", 81.880, 333.0],
  ["M9", 71.080, 317.0],
  ["M9", 71.080, 321.0],
  ["M9", 71.080, 325.0],
  ["M9", 71.080, 329.0],
  ["M9", 71.080, 333.0],
  ["M9", 125.080, 17.0],
  ["M9", 125.080, 21.0],
  ["M9", 125.080, 25.0],
  ["M9", 125.080, 29.0],
  ["M9", 125.080, 33.0],
  ["M9", 125.080, 67.0],
  ["M9", 125.080, 71.0],
  ["M9", 125.080, 75.0],
  ["M9", 125.080, 79.0],
  ["M9", 125.080, 83.0],
  ["M9", 125.080, 117.0],
  ["M9", 125.080, 121.0],
  ["M9", 125.080, 125.0],
  ["M9", 125.080, 129.0],
  ["M9", 125.080, 133.0],
  ["M9", 125.080, 167.0],
  ["M9", 125.080, 171.0],
  ["M9", 125.080, 175.0],
  ["M9", 125.080, 179.0],
  ["M9", 125.080, 183.0],
  ["M9", 125.080, 217.0],
  ["M9", 125.080, 221.0],
  ["M9", 125.080, 225.0],
  ["M9", 125.080, 229.0],
  ["M9", 125.080, 233.0],
  ["M9", 125.080, 267.0],
  ["M9", 125.080, 271.0],
  ["M9", 125.080, 275.0],
  ["M9", 125.080, 279.0],
  ["M9", 125.080, 283.0],
  ["M9", 125.080, 317.0],
  ["M9", 125.080, 321.0],
  ["M9", 125.080, 325.0],
  ["M9", 125.080, 329.0],
  ["M9", 125.080, 333.0],
  ["M9", 179.080, 17.0],
  ["M9", 179.080, 21.0],
  ["M9", 179.080, 25.0],
  ["M9", 179.080, 29.0],
  ["M9", 179.080, 33.0],
  ["M9", 168.280, 17.0],
  ["M9", 168.280, 21.0],
  ["M9", 168.280, 25.0],
  ["M9", 168.280, 29.0],
  ["M9", 168.280, 33.0],
  ["M9", 179.080, 67.0],
  ["M9", 179.080, 71.0],
  ["M9", 179.080, 75.0],
  ["M9", 179.080, 79.0],
  ["M9", 179.080, 83.0],
  ["M9", 168.280, 67.0],
  ["M9", 168.280, 71.0],
  ["M9", 168.280, 75.0],
  ["M9", 168.280, 79.0],
  ["M9", 168.280, 83.0],
  ["M9", 179.080, 117.0],
  ["M9", 179.080, 121.0],
  ["M9", 179.080, 125.0],
  ["M9", 179.080, 129.0],
  ["M9", 179.080, 133.0],
  ["M9", 168.280, 117.0],
  ["M9", 168.280, 121.0],
  ["M9", 168.280, 125.0],
  ["M9", 168.280, 129.0],
  ["M9", 168.280, 133.0],
  ["M9", 179.080, 167.0],
  ["M9", 179.080, 171.0],
  ["M9", 179.080, 175.0],
  ["M9", 179.080, 179.0],
  ["M9", 179.080, 183.0],
  ["M9", 168.280, 167.0],
  ["M9", 168.280, 171.0],
  ["M9", 168.280, 175.0],
  ["M9", 168.280, 179.0],
  ["M9", 168.280, 183.0],
  ["M9", 179.080, 217.0],
  ["M9", 179.080, 221.0],
  ["M9", 179.080, 225.0],
  ["M9", 179.080, 229.0],
  ["M9", 179.080, 233.0],
  ["M9", 168.280, 217.0],
  ["M9", 168.280, 221.0],
  ["M9", 168.280, 225.0],
  ["M9", 168.280, 229.0],
  ["M9", 168.280, 233.0],
  ["M9", 179.080, 267.0],
  ["M9", 179.080, 271.0],
  ["M9", 179.080, 275.0],
  ["M9", 179.080, 279.0],
  ["M9", 179.080, 283.0],
  ["M9", 168.280, 267.0],
  ["M9", 168.280, 271.0],
  ["M9", 168.280, 275.0],
  ["M9", 168.280, 279.0],
  ["M9", 168.280, 283.0],
  ["M9", 179.080, 317.0],
  ["M9", 179.080, 321.0],
  ["M9", 179.080, 325.0],
  ["M9", 179.080, 329.0],
  ["M9", 179.080, 333.0],
  ["M9", 168.280, 317.0],
  ["M9", 168.280, 321.0],
  ["M9", 168.280, 325.0],
  ["M9", 168.280, 329.0],
  ["M9", 168.280, 333.0],
  ["M9", 222.280, 17.0],
  ["M9", 222.280, 21.0],
  ["M9", 222.280, 25.0],
  ["M9", 222.280, 29.0],
  ["M9", 222.280, 33.0],
  ["M9", 222.280, 67.0],
  ["M9", 222.280, 71.0],
  ["M9", 222.280, 75.0],
  ["M9", 222.280, 79.0],
  ["M9", 222.280, 83.0],
  ["M9", 222.280, 117.0],
  ["M9", 222.280, 121.0],
  ["M9", 222.280, 125.0],
  ["M9", 222.280, 129.0],
  ["M9", 222.280, 133.0],
  ["M9", 222.280, 167.0],
  ["M9", 222.280, 171.0],
  ["M9", 222.280, 175.0],
  ["M9", 222.280, 179.0],
  ["M9", 222.280, 183.0],
  ["M9", 222.280, 217.0],
  ["M9", 222.280, 221.0],
  ["M9", 222.280, 225.0],
  ["M9", 222.280, 229.0],
  ["M9", 222.280, 233.0],
  ["M9", 222.280, 267.0],
  ["M9", 222.280, 271.0],
  ["M9", 222.280, 275.0],
  ["M9", 222.280, 279.0],
  ["M9", 222.280, 283.0],
  ["M9", 222.280, 317.0],
  ["M9", 222.280, 321.0],
  ["M9", 222.280, 325.0],
  ["M9", 222.280, 329.0],
  ["M9", 222.280, 333.0],
  ["M9", 276.280, 17.0],
  ["M9", 276.280, 21.0],
  ["M9", 276.280, 25.0],
  ["M9", 276.280, 29.0],
  ["M9", 276.280, 33.0],
  ["M9", 276.280, 67.0],
  ["M9", 276.280, 71.0],
  ["M9", 276.280, 75.0],
  ["M9", 276.280, 79.0],
  ["M9", 276.280, 83.0],
  ["M9", 276.280, 117.0],
  ["M9", 276.280, 121.0],
  ["M9", 276.280, 125.0],
  ["M9", 276.280, 129.0],
  ["M9", 276.280, 133.0],
  ["M9", 276.280, 167.0],
  ["M9", 276.280, 171.0],
  ["M9", 276.280, 175.0],
  ["M9", 276.280, 179.0],
  ["M9", 276.280, 183.0],
  ["M9", 276.280, 217.0],
  ["M9", 276.280, 221.0],
  ["M9", 276.280, 225.0],
  ["M9", 276.280, 229.0],
  ["M9", 276.280, 233.0],
  ["M9", 276.280, 267.0],
  ["M9", 276.280, 271.0],
  ["M9", 276.280, 275.0],
  ["M9", 276.280, 279.0],
  ["M9", 276.280, 283.0],
  ["M9", 276.280, 317.0],
  ["M9", 276.280, 321.0],
  ["M9", 276.280, 325.0],
  ["M9", 276.280, 329.0],
  ["M9", 276.280, 333.0],
  ["M9", 330.280, 17.0],
  ["M9", 330.280, 21.0],
  ["M9", 330.280, 25.0],
  ["M9", 330.280, 29.0],
  ["M9", 330.280, 33.0],
  ["M9", 319.480, 17.0],
  ["M9", 319.480, 21.0],
  ["M9", 319.480, 25.0],
  ["M9", 319.480, 29.0],
  ["M9", 319.480, 33.0],
  ["M9", 330.280, 67.0],
  ["M9", 330.280, 71.0],
  ["M9", 330.280, 75.0],
  ["M9", 330.280, 79.0],
  ["M9", 330.280, 83.0],
  ["M9", 319.480, 67.0],
  ["M9", 319.480, 71.0],
  ["M9", 319.480, 75.0],
  ["M9", 319.480, 79.0],
  ["M9", 319.480, 83.0],
  ["M9", 330.280, 117.0],
  ["M9", 330.280, 121.0],
  ["M9", 330.280, 125.0],
  ["M9", 330.280, 129.0],
  ["M9", 330.280, 133.0],
  ["M9", 319.480, 117.0],
  ["M9", 319.480, 121.0],
  ["M9", 319.480, 125.0],
  ["M9", 319.480, 129.0],
  ["M9", 319.480, 133.0],
  ["M9", 330.280, 167.0],
  ["M9", 330.280, 171.0],
  ["M9", 330.280, 175.0],
  ["M9", 330.280, 179.0],
  ["M9", 330.280, 183.0],
  ["M9", 319.480, 167.0],
  ["M9", 319.480, 171.0],
  ["M9", 319.480, 175.0],
  ["M9", 319.480, 179.0],
  ["M9", 319.480, 183.0],
  ["M9", 330.280, 217.0],
  ["M9", 330.280, 221.0],
  ["M9", 330.280, 225.0],
  ["M9", 330.280, 229.0],
  ["M9", 330.280, 233.0],
  ["M9", 319.480, 217.0],
  ["M9", 319.480, 221.0],
  ["M9", 319.480, 225.0],
  ["M9", 319.480, 229.0],
  ["M9", 319.480, 233.0],
  ["M9", 330.280, 267.0],
  ["M9", 330.280, 271.0],
  ["M9", 330.280, 275.0],
  ["M9", 330.280, 279.0],
  ["M9", 330.280, 283.0],
  ["M9", 319.480, 267.0],
  ["M9", 319.480, 271.0],
  ["M9", 319.480, 275.0],
  ["M9", 319.480, 279.0],
  ["M9", 319.480, 283.0],
  ["M9", 330.280, 317.0],
  ["M9", 330.280, 321.0],
  ["M9", 330.280, 325.0],
  ["M9", 330.280, 329.0],
  ["M9", 330.280, 333.0],
  ["M9", 319.480, 317.0],
  ["M9", 319.480, 321.0],
  ["M9", 319.480, 325.0],
  ["M9", 319.480, 329.0],
  ["M9", 319.480, 333.0],
  ["M9", 373.480, 17.0],
  ["M9", 373.480, 21.0],
  ["M9", 373.480, 25.0],
  ["M9", 373.480, 29.0],
  ["M9", 373.480, 33.0],
  ["M9", 373.480, 67.0],
  ["M9", 373.480, 71.0],
  ["M9", 373.480, 75.0],
  ["M9", 373.480, 79.0],
  ["M9", 373.480, 83.0],
  ["M9", 373.480, 117.0],
  ["M9", 373.480, 121.0],
  ["M9", 373.480, 125.0],
  ["M9", 373.480, 129.0],
  ["M9", 373.480, 133.0],
  ["M9", 373.480, 167.0],
  ["M9", 373.480, 171.0],
  ["M9", 373.480, 175.0],
  ["M9", 373.480, 179.0],
  ["M9", 373.480, 183.0],
  ["M9", 373.480, 217.0],
  ["M9", 373.480, 221.0],
  ["M9", 373.480, 225.0],
  ["M9", 373.480, 229.0],
  ["M9", 373.480, 233.0],
  ["M9", 373.480, 267.0],
  ["M9", 373.480, 271.0],
  ["M9", 373.480, 275.0],
  ["M9", 373.480, 279.0],
  ["M9", 373.480, 283.0],
  ["M9", 373.480, 317.0],
  ["M9", 373.480, 321.0],
  ["M9", 373.480, 325.0],
  ["M9", 373.480, 329.0],
  ["M9", 373.480, 333.0]
]
# VSS: 48 bumps, 330 points
sources.VSS = [
  ["M9", 57.080, 42.0],
  ["M9", 57.080, 46.0],
  ["M9", 57.080, 50.0],
  ["M9", 57.080, 54.0],
  ["M9", 57.080, 58.0],
  ["M9", 46.280, 42.0],
  ["M9", 46.280, 46.0],
  ["M9", 46.280, 50.0],
  ["M9", 46.280, 54.0],
  ["M9", 46.280, 58.0],
  ["M9", 57.080, 92.0],
  ["M9", 57.080, 96.0],
  ["M9", 57.080, 100.0],
  ["M9", 57.080, 104.0],
  ["M9", 57.080, 108.0],
  ["M9", 46.280, 92.0],
  ["M9", 46.280, 96.0],
  ["M9", 46.280, 100.0],
  ["M9", 46.280, 104.0],
  ["M9", 46.280, 108.0],
  ["M9", 57.080, 142.0],
  ["M9", 57.080, 146.0],
  ["M9", 57.080, 150.0],
  ["M9", 57.080, 154.0],
  ["M9", 57.080, 158.0],
  ["M9", 46.280, 142.0],
  ["M9", 46.280, 146.0],
  ["M9", 46.280, 150.0],
  ["M9", 46.280, 154.0],
  ["M9", 46.280, 158.0],
  ["M9", 57.080, 192.0],
  ["M9", 57.080, 196.0],
  ["M9", 57.080, 200.0],
  ["M9", 57.080, 204.0],
  ["M9", 57.080, 208.0],
  ["M9", 46.280, 192.0],
  ["M9", 46.280, 196.0],
  ["M9", 46.280, 200.0],
  ["M9", 46.280, 204.0],
  ["M9", 46.280, 208.0],
  ["M9", 57.080, 242.0],
  ["M9", 57.080, 246.0],
  ["M9", 57.080, 250.0],
  ["M9", 57.080, 254.0],
  ["M9", 57.080, 258.0],
  ["M9", 46.280, 242.0],
  ["M9", 46.280, 246.0],
  ["M9", 46.280, 250.0],
  ["M9", 46.280, 254.0],
  ["M9", 46.280, 258.0],
  ["M9", 57.080, 292.0],
  ["M9", 57.080, 296.0],
  ["M9", 57.080, 300.0],
  ["M9", 57.080, 304.0],
  ["M9", 57.080, 308.0],
  ["M9", 46.280, 292.0],
  ["M9", 46.280, 296.0],
  ["M9", 46.280, 300.0],
  ["M9", 46.280, 304.0],
  ["M9", 46.280, 308.0],
  ["M9", 100.280, 42.0],
  ["M9", 100.280, 46.0],
  ["M9", 100.280, 50.0],
  ["M9", 100.280, 54.0],
  ["M9", 100.280, 58.0],
  ["M9", 100.280, 92.0],
  ["M9", 100.280, 96.0],
  ["M9", 100.280, 100.0],
  ["M9", 100.280, 104.0],
  ["M9", 100.280, 108.0],
  ["M9", 100.280, 142.0],
  ["M9", 100.280, 146.0],
  ["M9", 100.280, 150.0],
  ["M9", 100.280, 154.0],
  ["M9", 100.280, 158.0],
  ["M9", 100.280, 192.0],
  ["M9", 100.280, 196.0],
  ["M9", 100.280, 200.0],
  ["M9", 100.280, 204.0],
  ["M9", 100.280, 208.0],
  ["M9", 100.280, 242.0],
  ["M9", 100.280, 246.0],
  ["M9", 100.280, 250.0],
  ["M9", 100.280, 254.0],
  ["M9", 100.280, 258.0],
  ["M9", 100.280, 292.0],
  ["M9", 100.280, 296.0],
  ["M9", 100.280, 300.0],
  ["M9", 100.280, 304.0],
  ["M9", 100.280, 308.0],
  ["M9", 154.280, 42.0],
  ["M9", 154.280, 46.0],
  ["M9", 154.280, 50.0],
  ["M9", 154.280, 54.0],
  ["M9", 154.280, 58.0],
  ["M9", 143.480, 42.0],
  ["M9", 143.480, 46.0],
  ["M9", 143.480, 50.0],
  ["M9", 143.480, 54.0],
  ["M9", 143.480, 58.0],
  ["M9", 154.280, 92.0],
  ["M9", 154.280, 96.0],
  ["M9", 154.280, 100.0],
  ["M9", 154.280, 104.0],
  ["M9", 154.280, 108.0],
  ["M9", 143.480, 92.0],
  ["M9", 143.480, 96.0],
  ["M9", 143.480, 100.0],
  ["M9", 143.480, 104.0],
  ["M9", 143.480, 108.0],
  ["M9", 154.280, 142.0],
  ["M9", 154.280, 146.0],
  ["M9", 154.280, 150.0],
  ["M9", 154.280, 154.0],
  ["M9", 154.280, 158.0],
  ["M9", 143.480, 142.0],
  ["M9", 143.480, 146.0],
  ["M9", 143.480, 150.0],
  ["M9", 143.480, 154.0],
  ["M9", 143.480, 158.0],
  ["M9", 154.280, 192.0],
  ["M9", 154.280, 196.0],
  ["M9", 154.280, 200.0],
  ["M9", 154.280, 204.0],
  ["M9", 154.280, 208.0],
  ["M9", 143.480, 192.0],
  ["M9", 143.480, 196.0],
  ["M9", 143.480, 200.0],
  ["M9", 143.480, 204.0],
  ["M9", 143.480, 208.0],
  ["M9", 154.280, 242.0],
  ["M9", 154.280, 246.0],
  ["M9", 154.280, 250.0],
  ["M9", 154.280, 254.0],
  ["M9", 154.280, 258.0],
  ["M9", 143.480, 242.0],
  ["M9", 143.480, 246.0],
  ["M9", 143.480, 250.0],
  ["M9", 143.480, 254.0],
  ["M9", 143.480, 258.0],
  ["M9", 154.280, 292.0],
  ["M9", 154.280, 296.0],
  ["M9", 154.280, 300.0],
  ["M9", 154.280, 304.0],
  ["M9", 154.280, 308.0],
  ["M9", 143.480, 292.0],
  ["M9", 143.480, 296.0],
  ["M9", 143.480, 300.0],
  ["M9", 143.480, 304.0],
  ["M9", 143.480, 308.0],
  ["M9", 197.480, 42.0],
  ["M9", 197.480, 46.0],
  ["M9", 197.480, 50.0],
  ["M9", 197.480, 54.0],
  ["M9", 197.480, 58.0],
  ["M9", 197.480, 92.0],
  ["M9", 197.480, 96.0],
  ["M9", 197.480, 100.0],
  ["M9", 197.480, 104.0],
  ["M9", 197.480, 108.0],
  ["M9", 197.480, 142.0],
  ["M9", 197.480, 146.0],
  ["M9", 197.480, 150.0],
  ["M9", 197.480, 154.0],
  ["M9", 197.480, 158.0],
  ["M9", 197.480, 192.0],
  ["M9", 197.480, 196.0],
  ["M9", 197.480, 200.0],
  ["M9", 197.480, 204.0],
  ["M9", 197.480, 208.0],
  ["M9", 197.480, 242.0],
  ["M9", 197.480, 246.0],
  ["M9", 197.480, 250.0],
  ["M9", 197.480, 254.0],
  ["M9", 197.480, 258.0],
  ["M9", 197.480, 292.0],
  ["M9", 197.480, 296.0],
  ["M9", 197.480, 300.0],
  ["M9", 197.480, 304.0],
  ["M9", 197.480, 308.0],
  ["M9", 251.480, 42.0],
  ["M9", 251.480, 46.0],
  ["M9", 251.480, 50.0],
  ["M9", 251.480, 54.0],
  ["M9", 251.480, 58.0],
  ["M9", 251.480, 92.0],
  ["M9", 251.480, 96.0],
  ["M9", 251.480, 100.0],
  ["M9", 251.480, 104.0],
  ["M9", 251.480, 108.0],
  ["M9", 251.480, 142.0],
  ["M9", 251.480, 146.0],
  ["M9", 251.480, 150.0],
  ["M9", 251.480, 154.0],
  ["M9", 251.480, 158.0],
  ["M9", 251.480, 192.0],
  ["M9", 251.480, 196.0],
  ["M9", 251.480, 200.0],
  ["M9", 251.480, 204.0],
  ["M9", 251.480, 208.0],
  ["M9", 251.480, 242.0],
  ["M9", 251.480, 246.0],
  ["M9", 251.480, 250.0],
  ["M9", 251.480, 254.0],
  ["M9", 251.480, 258.0],
  ["M9", 251.480, 292.0],
  ["M9", 251.480, 296.0],
  ["M9", 251.480, 300.0],
  ["M9", 251.480, 304.0],
  ["M9", 251.480, 308.0],
  ["M9", 305.480, 42.0],
  ["M9", 305.480, 46.0],
  ["M9", 305.480, 50.0],
  ["M9", 305.480, 54.0],
  ["M9", 305.480, 58.0],
  ["M9", 294.680, 42.0],
  ["M9", 294.680, 46.0],
  ["M9", 294.680, 50.0],
  ["M9", 294.680, 54.0],
  ["M9", 294.680, 58.0],
  ["M9", 305.480, 92.0],
  ["M9", 305.480, 96.0],
  ["M9", 305.480, 100.0],
  ["M9", 305.480, 104.0],
  ["M9", 305.480, 108.0],
  ["M9", 294.680, 92.0],
  ["M9", 294.680, 96.0],
  ["M9", 294.680, 100.0],
  ["M9", 294.680, 104.0],
  ["M9", 294.680, 108.0],
  ["M9", 305.480, 142.0],
  ["M9", 305.480, 146.0],
  ["M9", 305.480, 150.0],
  ["M9", 305.480, 154.0],
  ["M9", 305.480, 158.0],
  ["M9", 294.680, 142.0],
  ["M9", 294.680, 146.0],
  ["M9", 294.680, 150.0],
  ["M9", 294.680, 154.0],
  ["M9", 294.680, 158.0],
  ["M9", 305.480, 192.0],
  ["M9", 305.480, 196.0],
  ["M9", 305.480, 200.0],
  ["M9", 305.480, 204.0],
  ["M9", 305.480, 208.0],
  ["M9", 294.680, 192.0],
  ["M9", 294.680, 196.0],
  ["M9", 294.680, 200.0],
  ["M9", 294.680, 204.0],
  ["M9", 294.680, 208.0],
  ["M9", 305.480, 242.0],
  ["M9", 305.480, 246.0],
  ["M9", 305.480, 250.0],
  ["M9", 305.480, 254.0],
  ["M9", 305.480, 258.0],
  ["M9", 294.680, 242.0],
  ["M9", 294.680, 246.0],
  ["M9", 294.680, 250.0],
  ["M9", 294.680, 254.0],
  ["M9", 294.680, 258.0],
  ["M9", 305.480, 292.0],
  ["M9", 305.480, 296.0],
  ["M9", 305.480, 300.0],
  ["M9", 305.480, 304.0],
  ["M9", 305.480, 308.0],
  ["M9", 294.680, 292.0],
  ["M9", 294.680, 296.0],
  ["M9", 294.680, 300.0],
  ["M9", 294.680, 304.0],
  ["M9", 294.680, 308.0],
  ["M9", 348.680, 42.0],
  ["M9", 348.680, 46.0],
  ["M9", 348.680, 50.0],
  ["M9", 348.680, 54.0],
  ["M9", 348.680, 58.0],
  ["M9", 348.680, 92.0],
  ["M9", 348.680, 96.0],
  ["M9", 348.680, 100.0],
  ["M9", 348.680, 104.0],
  ["M9", 348.680, 108.0],
  ["M9", 348.680, 142.0],
  ["M9", 348.680, 146.0],
  ["M9", 348.680, 150.0],
  ["M9", 348.680, 154.0],
  ["M9", 348.680, 158.0],
  ["M9", 348.680, 192.0],
  ["M9", 348.680, 196.0],
  ["M9", 348.680, 200.0],
  ["M9", 348.680, 204.0],
  ["M9", 348.680, 208.0],
  ["M9", 348.680, 242.0],
  ["M9", 348.680, 246.0],
  ["M9", 348.680, 250.0],
  ["M9", 348.680, 254.0],
  ["M9", 348.680, 258.0],
  ["M9", 348.680, 292.0],
  ["M9", 348.680, 296.0],
  ["M9", 348.680, 300.0],
  ["M9", 348.680, 304.0],
  ["M9", 348.680, 308.0],
  ["M9", 402.680, 42.0],
  ["M9", 402.680, 46.0],
  ["M9", 402.680, 50.0],
  ["M9", 402.680, 54.0],
  ["M9", 402.680, 58.0],
  ["M9", 402.680, 92.0],
  ["M9", 402.680, 96.0],
  ["M9", 402.680, 100.0],
  ["M9", 402.680, 104.0],
  ["M9", 402.680, 108.0],
  ["M9", 402.680, 142.0],
  ["M9", 402.680, 146.0],
  ["M9", 402.680, 150.0],
  ["M9", 402.680, 154.0],
  ["M9", 402.680, 158.0],
  ["M9", 402.680, 192.0],
  ["M9", 402.680, 196.0],
  ["M9", 402.680, 200.0],
  ["M9", 402.680, 204.0],
  ["M9", 402.680, 208.0],
  ["M9", 402.680, 242.0],
  ["M9", 402.680, 246.0],
  ["M9", 402.680, 250.0],
  ["M9", 402.680, 254.0],
  ["M9", 402.680, 258.0],
  ["M9", 402.680, 292.0],
  ["M9", 402.680, 296.0],
  ["M9", 402.680, 300.0],
  ["M9", 402.680, 304.0],
  ["M9", 402.680, 308.0]
]
