# Feed points of the IR analysis, made by flow/power_sources.py from the supply pins of build/olf/floorplan/olf.def.
# Generated file: edit the generator, not this file.
[power]
sources.VDD = [["M6", 0.5, 248.67], ["M6", 125.86, 248.67], ["M6", 0.5, 243.27], ["M6", 125.86, 243.27], ["M6", 0.5, 237.87], ["M6", 125.86, 237.87], ["M6", 0.5, 232.47], ["M6", 125.86, 232.47], ["M6", 0.5, 227.07], ["M6", 125.86, 227.07], ["M6", 0.5, 221.67], ["M6", 125.86, 221.67], ["M6", 0.5, 216.27], ["M6", 125.86, 216.27], ["M6", 0.5, 210.87], ["M6", 125.86, 210.87], ["M6", 0.5, 205.47], ["M6", 125.86, 205.47], ["M6", 0.5, 200.07], ["M6", 125.86, 200.07], ["M6", 0.5, 194.67], ["M6", 125.86, 194.67], ["M6", 0.5, 189.27], ["M6", 125.86, 189.27], ["M6", 0.5, 183.87], ["M6", 125.86, 183.87], ["M6", 0.5, 178.47], ["M6", 125.86, 178.47], ["M6", 0.5, 173.07], ["M6", 125.86, 173.07], ["M6", 0.5, 167.67], ["M6", 125.86, 167.67], ["M6", 0.5, 162.27], ["M6", 125.86, 162.27], ["M6", 0.5, 156.87], ["M6", 125.86, 156.87], ["M6", 0.5, 151.47], ["M6", 125.86, 151.47], ["M6", 0.5, 146.07], ["M6", 125.86, 146.07], ["M6", 0.5, 140.67], ["M6", 125.86, 140.67], ["M6", 0.5, 135.27], ["M6", 125.86, 135.27], ["M6", 0.5, 129.87], ["M6", 125.86, 129.87], ["M6", 0.5, 124.47], ["M6", 252.22, 124.47], ["M6", 0.5, 119.07], ["M6", 252.22, 119.07], ["M6", 0.5, 113.67], ["M6", 252.22, 113.67], ["M6", 0.5, 108.27], ["M6", 252.22, 108.27], ["M6", 0.5, 102.87], ["M6", 252.22, 102.87], ["M6", 0.5, 97.47], ["M6", 252.22, 97.47], ["M6", 0.5, 92.07], ["M6", 252.22, 92.07], ["M6", 0.5, 86.67], ["M6", 252.22, 86.67], ["M6", 0.5, 81.27], ["M6", 252.22, 81.27], ["M6", 0.5, 75.87], ["M6", 252.22, 75.87], ["M6", 0.5, 70.47], ["M6", 252.22, 70.47], ["M6", 0.5, 65.07], ["M6", 252.22, 65.07], ["M6", 0.5, 59.67], ["M6", 252.22, 59.67], ["M6", 0.5, 54.27], ["M6", 252.22, 54.27], ["M6", 0.5, 48.87], ["M6", 252.22, 48.87], ["M6", 0.5, 43.47], ["M6", 252.22, 43.47], ["M6", 0.5, 38.07], ["M6", 252.22, 38.07], ["M6", 0.5, 32.67], ["M6", 252.22, 32.67], ["M6", 0.5, 27.27], ["M6", 252.22, 27.27], ["M6", 0.5, 21.87], ["M6", 252.22, 21.87], ["M6", 0.5, 16.47], ["M6", 252.22, 16.47], ["M6", 0.5, 11.07], ["M6", 252.22, 11.07], ["M6", 0.5, 5.67], ["M6", 252.22, 5.67], ["M7", 248.464, 0.5], ["M7", 248.464, 125.86], ["M7", 242.96, 0.5], ["M7", 242.96, 125.86], ["M7", 237.456, 0.5], ["M7", 237.456, 125.86], ["M7", 231.952, 0.5], ["M7", 231.952, 125.86], ["M7", 226.448, 0.5], ["M7", 226.448, 125.86], ["M7", 220.944, 0.5], ["M7", 220.944, 125.86], ["M7", 215.44, 0.5], ["M7", 215.44, 125.86], ["M7", 209.936, 0.5], ["M7", 209.936, 125.86], ["M7", 204.432, 0.5], ["M7", 204.432, 125.86], ["M7", 198.928, 0.5], ["M7", 198.928, 125.86], ["M7", 193.424, 0.5], ["M7", 193.424, 125.86], ["M7", 187.92, 0.5], ["M7", 187.92, 125.86], ["M7", 182.416, 0.5], ["M7", 182.416, 125.86], ["M7", 176.912, 0.5], ["M7", 176.912, 125.86], ["M7", 171.408, 0.5], ["M7", 171.408, 125.86], ["M7", 165.904, 0.5], ["M7", 165.904, 125.86], ["M7", 160.4, 0.5], ["M7", 160.4, 125.86], ["M7", 154.896, 0.5], ["M7", 154.896, 125.86], ["M7", 149.392, 0.5], ["M7", 149.392, 125.86], ["M7", 143.888, 0.5], ["M7", 143.888, 125.86], ["M7", 138.384, 0.5], ["M7", 138.384, 125.86], ["M7", 132.88, 0.5], ["M7", 132.88, 125.86], ["M7", 127.376, 0.5], ["M7", 127.376, 125.86], ["M7", 121.872, 0.5], ["M7", 121.872, 252.22], ["M7", 116.368, 0.5], ["M7", 116.368, 252.22], ["M7", 110.864, 0.5], ["M7", 110.864, 252.22], ["M7", 105.36, 0.5], ["M7", 105.36, 252.22], ["M7", 99.856, 0.5], ["M7", 99.856, 252.22], ["M7", 94.352, 0.5], ["M7", 94.352, 252.22], ["M7", 88.848, 0.5], ["M7", 88.848, 252.22], ["M7", 83.344, 0.5], ["M7", 83.344, 252.22], ["M7", 77.84, 0.5], ["M7", 77.84, 252.22], ["M7", 72.336, 0.5], ["M7", 72.336, 252.22], ["M7", 66.832, 0.5], ["M7", 66.832, 252.22], ["M7", 61.328, 0.5], ["M7", 61.328, 252.22], ["M7", 55.824, 0.5], ["M7", 55.824, 252.22], ["M7", 50.32, 0.5], ["M7", 50.32, 252.22], ["M7", 44.816, 0.5], ["M7", 44.816, 252.22], ["M7", 39.312, 0.5], ["M7", 39.312, 252.22], ["M7", 33.808, 0.5], ["M7", 33.808, 252.22], ["M7", 28.304, 0.5], ["M7", 28.304, 252.22], ["M7", 22.8, 0.5], ["M7", 22.8, 252.22], ["M7", 17.296, 0.5], ["M7", 17.296, 252.22], ["M7", 11.792, 0.5], ["M7", 11.792, 252.22], ["M7", 6.288, 0.5], ["M7", 6.288, 252.22]]
sources.VSS = [["M6", 0.5, 246.24], ["M6", 125.86, 246.24], ["M6", 0.5, 240.84], ["M6", 125.86, 240.84], ["M6", 0.5, 235.44], ["M6", 125.86, 235.44], ["M6", 0.5, 230.04], ["M6", 125.86, 230.04], ["M6", 0.5, 224.64], ["M6", 125.86, 224.64], ["M6", 0.5, 219.24], ["M6", 125.86, 219.24], ["M6", 0.5, 213.84], ["M6", 125.86, 213.84], ["M6", 0.5, 208.44], ["M6", 125.86, 208.44], ["M6", 0.5, 203.04], ["M6", 125.86, 203.04], ["M6", 0.5, 197.64], ["M6", 125.86, 197.64], ["M6", 0.5, 192.24], ["M6", 125.86, 192.24], ["M6", 0.5, 186.84], ["M6", 125.86, 186.84], ["M6", 0.5, 181.44], ["M6", 125.86, 181.44], ["M6", 0.5, 176.04], ["M6", 125.86, 176.04], ["M6", 0.5, 170.64], ["M6", 125.86, 170.64], ["M6", 0.5, 165.24], ["M6", 125.86, 165.24], ["M6", 0.5, 159.84], ["M6", 125.86, 159.84], ["M6", 0.5, 154.44], ["M6", 125.86, 154.44], ["M6", 0.5, 149.04], ["M6", 125.86, 149.04], ["M6", 0.5, 143.64], ["M6", 125.86, 143.64], ["M6", 0.5, 138.24], ["M6", 125.86, 138.24], ["M6", 0.5, 132.84], ["M6", 125.86, 132.84], ["M6", 0.5, 127.44], ["M6", 125.86, 127.44], ["M6", 0.5, 122.04], ["M6", 252.22, 122.04], ["M6", 0.5, 116.64], ["M6", 252.22, 116.64], ["M6", 0.5, 111.24], ["M6", 252.22, 111.24], ["M6", 0.5, 105.84], ["M6", 252.22, 105.84], ["M6", 0.5, 100.44], ["M6", 252.22, 100.44], ["M6", 0.5, 95.04], ["M6", 252.22, 95.04], ["M6", 0.5, 89.64], ["M6", 252.22, 89.64], ["M6", 0.5, 84.24], ["M6", 252.22, 84.24], ["M6", 0.5, 78.84], ["M6", 252.22, 78.84], ["M6", 0.5, 73.44], ["M6", 252.22, 73.44], ["M6", 0.5, 68.04], ["M6", 252.22, 68.04], ["M6", 0.5, 62.64], ["M6", 252.22, 62.64], ["M6", 0.5, 57.24], ["M6", 252.22, 57.24], ["M6", 0.5, 51.84], ["M6", 252.22, 51.84], ["M6", 0.5, 46.44], ["M6", 252.22, 46.44], ["M6", 0.5, 41.04], ["M6", 252.22, 41.04], ["M6", 0.5, 35.64], ["M6", 252.22, 35.64], ["M6", 0.5, 30.24], ["M6", 252.22, 30.24], ["M6", 0.5, 24.84], ["M6", 252.22, 24.84], ["M6", 0.5, 19.44], ["M6", 252.22, 19.44], ["M6", 0.5, 14.04], ["M6", 252.22, 14.04], ["M6", 0.5, 8.64], ["M6", 252.22, 8.64], ["M6", 0.5, 3.24], ["M6", 252.22, 3.24], ["M7", 245.712, 0.5], ["M7", 245.712, 125.86], ["M7", 240.208, 0.5], ["M7", 240.208, 125.86], ["M7", 234.704, 0.5], ["M7", 234.704, 125.86], ["M7", 229.2, 0.5], ["M7", 229.2, 125.86], ["M7", 223.696, 0.5], ["M7", 223.696, 125.86], ["M7", 218.192, 0.5], ["M7", 218.192, 125.86], ["M7", 212.688, 0.5], ["M7", 212.688, 125.86], ["M7", 207.184, 0.5], ["M7", 207.184, 125.86], ["M7", 201.68, 0.5], ["M7", 201.68, 125.86], ["M7", 196.176, 0.5], ["M7", 196.176, 125.86], ["M7", 190.672, 0.5], ["M7", 190.672, 125.86], ["M7", 185.168, 0.5], ["M7", 185.168, 125.86], ["M7", 179.664, 0.5], ["M7", 179.664, 125.86], ["M7", 174.16, 0.5], ["M7", 174.16, 125.86], ["M7", 168.656, 0.5], ["M7", 168.656, 125.86], ["M7", 163.152, 0.5], ["M7", 163.152, 125.86], ["M7", 157.648, 0.5], ["M7", 157.648, 125.86], ["M7", 152.144, 0.5], ["M7", 152.144, 125.86], ["M7", 146.64, 0.5], ["M7", 146.64, 125.86], ["M7", 141.136, 0.5], ["M7", 141.136, 125.86], ["M7", 135.632, 0.5], ["M7", 135.632, 125.86], ["M7", 130.128, 0.5], ["M7", 130.128, 125.86], ["M7", 124.624, 0.5], ["M7", 124.624, 252.22], ["M7", 119.12, 0.5], ["M7", 119.12, 252.22], ["M7", 113.616, 0.5], ["M7", 113.616, 252.22], ["M7", 108.112, 0.5], ["M7", 108.112, 252.22], ["M7", 102.608, 0.5], ["M7", 102.608, 252.22], ["M7", 97.104, 0.5], ["M7", 97.104, 252.22], ["M7", 91.6, 0.5], ["M7", 91.6, 252.22], ["M7", 86.096, 0.5], ["M7", 86.096, 252.22], ["M7", 80.592, 0.5], ["M7", 80.592, 252.22], ["M7", 75.088, 0.5], ["M7", 75.088, 252.22], ["M7", 69.584, 0.5], ["M7", 69.584, 252.22], ["M7", 64.08, 0.5], ["M7", 64.08, 252.22], ["M7", 58.576, 0.5], ["M7", 58.576, 252.22], ["M7", 53.072, 0.5], ["M7", 53.072, 252.22], ["M7", 47.568, 0.5], ["M7", 47.568, 252.22], ["M7", 42.064, 0.5], ["M7", 42.064, 252.22], ["M7", 36.56, 0.5], ["M7", 36.56, 252.22], ["M7", 31.056, 0.5], ["M7", 31.056, 252.22], ["M7", 25.552, 0.5], ["M7", 25.552, 252.22], ["M7", 20.048, 0.5], ["M7", 20.048, 252.22], ["M7", 14.544, 0.5], ["M7", 14.544, 252.22], ["M7", 9.04, 0.5], ["M7", 9.04, 252.22], ["M7", 3.536, 0.5], ["M7", 3.536, 252.22]]
