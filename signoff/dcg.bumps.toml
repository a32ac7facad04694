# Feed points of the top's bumps, written by scripts/bump_sources.tcl from the power grid
[power]
sources.VDD = [
  ["M9", 16.080, 19.000],
  ["M9", 16.080, 25.000],
  ["M9", 16.080, 31.000],
  ["M9", 76.080, 19.000],
  ["M9", 76.080, 25.000],
  ["M9", 76.080, 31.000],
  ["M9", 116.080, 19.000],
  ["M9", 116.080, 25.000],
  ["M9", 116.080, 31.000],
  ["M9", 176.080, 19.000],
  ["M9", 176.080, 25.000],
  ["M9", 176.080, 31.000],
  ["M9", 216.080, 19.000],
  ["M9", 216.080, 25.000],
  ["M9", 216.080, 31.000],
  ["M9", 276.080, 19.000],
  ["M9", 276.080, 25.000],
  ["M9", 276.080, 31.000],
  ["M9", 16.080, 69.000],
  ["M9", 16.080, 75.000],
  ["M9", 16.080, 81.000],
  ["M9", 76.080, 69.000],
  ["M9", 76.080, 75.000],
  ["M9", 76.080, 81.000],
  ["M9", 116.080, 69.000],
  ["M9", 116.080, 75.000],
  ["M9", 116.080, 81.000],
  ["M9", 176.080, 69.000],
  ["M9", 176.080, 75.000],
  ["M9", 176.080, 81.000],
  ["M9", 216.080, 69.000],
  ["M9", 216.080, 75.000],
  ["M9", 216.080, 81.000],
  ["M9", 276.080, 69.000],
  ["M9", 276.080, 75.000],
  ["M9", 276.080, 81.000],
  ["M9", 16.080, 119.000],
  ["M9", 16.080, 125.000],
  ["M9", 16.080, 131.000],
  ["M9", 76.080, 119.000],
  ["M9", 76.080, 125.000],
  ["M9", 76.080, 131.000],
  ["M9", 116.080, 119.000],
  ["M9", 116.080, 125.000],
  ["M9", 116.080, 131.000],
  ["M9", 176.080, 119.000],
  ["M9", 176.080, 125.000],
  ["M9", 176.080, 131.000],
  ["M9", 216.080, 119.000],
  ["M9", 216.080, 125.000],
  ["M9", 216.080, 131.000],
  ["M9", 276.080, 119.000],
  ["M9", 276.080, 125.000],
  ["M9", 276.080, 131.000],
  ["M9", 16.080, 169.000],
  ["M9", 16.080, 175.000],
  ["M9", 16.080, 181.000],
  ["M9", 76.080, 169.000],
  ["M9", 76.080, 175.000],
  ["M9", 76.080, 181.000],
  ["M9", 116.080, 169.000],
  ["M9", 116.080, 175.000],
  ["M9", 116.080, 181.000],
  ["M9", 176.080, 169.000],
  ["M9", 176.080, 175.000],
  ["M9", 176.080, 181.000],
  ["M9", 216.080, 169.000],
  ["M9", 216.080, 175.000],
  ["M9", 216.080, 181.000],
  ["M9", 276.080, 169.000],
  ["M9", 276.080, 175.000],
  ["M9", 276.080, 181.000],
  ["M9", 16.080, 219.000],
  ["M9", 16.080, 225.000],
  ["M9", 16.080, 231.000],
  ["M9", 76.080, 219.000],
  ["M9", 76.080, 225.000],
  ["M9", 76.080, 231.000],
  ["M9", 116.080, 219.000],
  ["M9", 116.080, 225.000],
  ["M9", 116.080, 231.000],
  ["M9", 176.080, 219.000],
  ["M9", 176.080, 225.000],
  ["M9", 176.080, 231.000],
  ["M9", 216.080, 219.000],
  ["M9", 216.080, 225.000],
  ["M9", 216.080, 231.000],
  ["M9", 276.080, 219.000],
  ["M9", 276.080, 225.000],
  ["M9", 276.080, 231.000],
  ["M9", 16.080, 269.000],
  ["M9", 16.080, 275.000],
  ["M9", 16.080, 281.000],
  ["M9", 76.080, 269.000],
  ["M9", 76.080, 275.000],
  ["M9", 76.080, 281.000],
  ["M9", 116.080, 269.000],
  ["M9", 116.080, 275.000],
  ["M9", 116.080, 281.000],
  ["M9", 176.080, 269.000],
  ["M9", 176.080, 275.000],
  ["M9", 176.080, 281.000],
  ["M9", 216.080, 269.000],
  ["M9", 216.080, 275.000],
  ["M9", 216.080, 281.000],
  ["M9", 276.080, 269.000],
  ["M9", 276.080, 275.000],
  ["M9", 276.080, 281.000],
  ["M9", 16.080, 319.000],
  ["M9", 16.080, 325.000],
  ["M9", 16.080, 331.000],
  ["M9", 76.080, 319.000],
  ["M9", 76.080, 325.000],
  ["M9", 76.080, 331.000],
  ["M9", 116.080, 319.000],
  ["M9", 116.080, 325.000],
  ["M9", 116.080, 331.000],
  ["M9", 176.080, 319.000],
  ["M9", 176.080, 325.000],
  ["M9", 176.080, 331.000],
  ["M9", 216.080, 319.000],
  ["M9", 216.080, 325.000],
  ["M9", 216.080, 331.000],
  ["M9", 276.080, 319.000],
  ["M9", 276.080, 325.000],
  ["M9", 276.080, 331.000]
]
sources.VSS = [
  ["M9", 46.080, 44.000],
  ["M9", 46.080, 50.000],
  ["M9", 46.080, 56.000],
  ["M9", 106.080, 44.000],
  ["M9", 106.080, 50.000],
  ["M9", 106.080, 56.000],
  ["M9", 146.080, 44.000],
  ["M9", 146.080, 50.000],
  ["M9", 146.080, 56.000],
  ["M9", 206.080, 44.000],
  ["M9", 206.080, 50.000],
  ["M9", 206.080, 56.000],
  ["M9", 246.080, 44.000],
  ["M9", 246.080, 50.000],
  ["M9", 246.080, 56.000],
  ["M9", 306.080, 44.000],
  ["M9", 306.080, 50.000],
  ["M9", 306.080, 56.000],
  ["M9", 46.080, 94.000],
  ["M9", 46.080, 100.000],
  ["M9", 46.080, 106.000],
  ["M9", 106.080, 94.000],
  ["M9", 106.080, 100.000],
  ["M9", 106.080, 106.000],
  ["M9", 146.080, 94.000],
  ["M9", 146.080, 100.000],
  ["M9", 146.080, 106.000],
  ["M9", 206.080, 94.000],
  ["M9", 206.080, 100.000],
  ["M9", 206.080, 106.000],
  ["M9", 246.080, 94.000],
  ["M9", 246.080, 100.000],
  ["M9", 246.080, 106.000],
  ["M9", 306.080, 94.000],
  ["M9", 306.080, 100.000],
  ["M9", 306.080, 106.000],
  ["M9", 46.080, 144.000],
  ["M9", 46.080, 150.000],
  ["M9", 46.080, 156.000],
  ["M9", 106.080, 144.000],
  ["M9", 106.080, 150.000],
  ["M9", 106.080, 156.000],
  ["M9", 146.080, 144.000],
  ["M9", 146.080, 150.000],
  ["M9", 146.080, 156.000],
  ["M9", 206.080, 144.000],
  ["M9", 206.080, 150.000],
  ["M9", 206.080, 156.000],
  ["M9", 246.080, 144.000],
  ["M9", 246.080, 150.000],
  ["M9", 246.080, 156.000],
  ["M9", 306.080, 144.000],
  ["M9", 306.080, 150.000],
  ["M9", 306.080, 156.000],
  ["M9", 46.080, 194.000],
  ["M9", 46.080, 200.000],
  ["M9", 46.080, 206.000],
  ["M9", 106.080, 194.000],
  ["M9", 106.080, 200.000],
  ["M9", 106.080, 206.000],
  ["M9", 146.080, 194.000],
  ["M9", 146.080, 200.000],
  ["M9", 146.080, 206.000],
  ["M9", 206.080, 194.000],
  ["M9", 206.080, 200.000],
  ["M9", 206.080, 206.000],
  ["M9", 246.080, 194.000],
  ["M9", 246.080, 200.000],
  ["M9", 246.080, 206.000],
  ["M9", 306.080, 194.000],
  ["M9", 306.080, 200.000],
  ["M9", 306.080, 206.000],
  ["M9", 46.080, 244.000],
  ["M9", 46.080, 250.000],
  ["M9", 46.080, 256.000],
  ["M9", 106.080, 244.000],
  ["M9", 106.080, 250.000],
  ["M9", 106.080, 256.000],
  ["M9", 146.080, 244.000],
  ["M9", 146.080, 250.000],
  ["M9", 146.080, 256.000],
  ["M9", 206.080, 244.000],
  ["M9", 206.080, 250.000],
  ["M9", 206.080, 256.000],
  ["M9", 246.080, 244.000],
  ["M9", 246.080, 250.000],
  ["M9", 246.080, 256.000],
  ["M9", 306.080, 244.000],
  ["M9", 306.080, 250.000],
  ["M9", 306.080, 256.000],
  ["M9", 46.080, 294.000],
  ["M9", 46.080, 300.000],
  ["M9", 46.080, 306.000],
  ["M9", 106.080, 294.000],
  ["M9", 106.080, 300.000],
  ["M9", 106.080, 306.000],
  ["M9", 146.080, 294.000],
  ["M9", 146.080, 300.000],
  ["M9", 146.080, 306.000],
  ["M9", 206.080, 294.000],
  ["M9", 206.080, 300.000],
  ["M9", 206.080, 306.000],
  ["M9", 246.080, 294.000],
  ["M9", 246.080, 300.000],
  ["M9", 246.080, 306.000],
  ["M9", 306.080, 294.000],
  ["M9", 306.080, 300.000],
  ["M9", 306.080, 306.000],
  ["M9", 46.080, 344.000],
  ["M9", 46.080, 350.000],
  ["M9", 46.080, 356.000],
  ["M9", 106.080, 344.000],
  ["M9", 106.080, 350.000],
  ["M9", 106.080, 356.000],
  ["M9", 146.080, 344.000],
  ["M9", 146.080, 350.000],
  ["M9", 146.080, 356.000],
  ["M9", 206.080, 344.000],
  ["M9", 206.080, 350.000],
  ["M9", 206.080, 356.000],
  ["M9", 246.080, 344.000],
  ["M9", 246.080, 350.000],
  ["M9", 246.080, 356.000],
  ["M9", 306.080, 344.000],
  ["M9", 306.080, 350.000],
  ["M9", 306.080, 356.000]
]
