# Feed points of the IR analysis, made by flow/power_sources.py from the supply pins of build/olf/eco/olf.def.
# Generated file: edit the generator, not this file.
[power]
sources.VDD = [["M6", 0.5, 243.81], ["M6", 122.62, 243.81], ["M6", 0.5, 238.95], ["M6", 122.62, 238.95], ["M6", 0.5, 234.09], ["M6", 122.62, 234.09], ["M6", 0.5, 229.23], ["M6", 122.62, 229.23], ["M6", 0.5, 224.37], ["M6", 122.62, 224.37], ["M6", 0.5, 219.51], ["M6", 122.62, 219.51], ["M6", 0.5, 214.65], ["M6", 122.62, 214.65], ["M6", 0.5, 209.79], ["M6", 122.62, 209.79], ["M6", 0.5, 204.93], ["M6", 122.62, 204.93], ["M6", 0.5, 200.07], ["M6", 122.62, 200.07], ["M6", 0.5, 195.21], ["M6", 122.62, 195.21], ["M6", 0.5, 190.35], ["M6", 122.62, 190.35], ["M6", 0.5, 185.49], ["M6", 122.62, 185.49], ["M6", 0.5, 180.63], ["M6", 122.62, 180.63], ["M6", 0.5, 175.77], ["M6", 122.62, 175.77], ["M6", 0.5, 170.91], ["M6", 122.62, 170.91], ["M6", 0.5, 166.05], ["M6", 122.62, 166.05], ["M6", 0.5, 161.19], ["M6", 122.62, 161.19], ["M6", 0.5, 156.33], ["M6", 122.62, 156.33], ["M6", 0.5, 151.47], ["M6", 122.62, 151.47], ["M6", 0.5, 146.61], ["M6", 122.62, 146.61], ["M6", 0.5, 141.75], ["M6", 122.62, 141.75], ["M6", 0.5, 136.89], ["M6", 122.62, 136.89], ["M6", 0.5, 132.03], ["M6", 122.62, 132.03], ["M6", 0.5, 127.17], ["M6", 122.62, 127.17], ["M6", 0.5, 122.31], ["M6", 245.74, 122.31], ["M6", 0.5, 117.45], ["M6", 245.74, 117.45], ["M6", 0.5, 112.59], ["M6", 245.74, 112.59], ["M6", 0.5, 107.73], ["M6", 245.74, 107.73], ["M6", 0.5, 102.87], ["M6", 245.74, 102.87], ["M6", 0.5, 98.01], ["M6", 245.74, 98.01], ["M6", 0.5, 93.15], ["M6", 245.74, 93.15], ["M6", 0.5, 88.29], ["M6", 245.74, 88.29], ["M6", 0.5, 83.43], ["M6", 245.74, 83.43], ["M6", 0.5, 78.57], ["M6", 245.74, 78.57], ["M6", 0.5, 73.71], ["M6", 245.74, 73.71], ["M6", 0.5, 68.85], ["M6", 245.74, 68.85], ["M6", 0.5, 63.99], ["M6", 245.74, 63.99], ["M6", 0.5, 59.13], ["M6", 245.74, 59.13], ["M6", 0.5, 54.27], ["M6", 245.74, 54.27], ["M6", 0.5, 49.41], ["M6", 245.74, 49.41], ["M6", 0.5, 44.55], ["M6", 245.74, 44.55], ["M6", 0.5, 39.69], ["M6", 245.74, 39.69], ["M6", 0.5, 34.83], ["M6", 245.74, 34.83], ["M6", 0.5, 29.97], ["M6", 245.74, 29.97], ["M6", 0.5, 25.11], ["M6", 245.74, 25.11], ["M6", 0.5, 20.25], ["M6", 245.74, 20.25], ["M6", 0.5, 15.39], ["M6", 245.74, 15.39], ["M6", 0.5, 10.53], ["M6", 245.74, 10.53], ["M6", 0.5, 5.67], ["M6", 245.74, 5.67], ["M7", 239.248, 0.5], ["M7", 239.248, 122.62], ["M7", 234.384, 0.5], ["M7", 234.384, 122.62], ["M7", 229.52, 0.5], ["M7", 229.52, 122.62], ["M7", 224.656, 0.5], ["M7", 224.656, 122.62], ["M7", 219.792, 0.5], ["M7", 219.792, 122.62], ["M7", 214.928, 0.5], ["M7", 214.928, 122.62], ["M7", 210.064, 0.5], ["M7", 210.064, 122.62], ["M7", 205.2, 0.5], ["M7", 205.2, 122.62], ["M7", 200.336, 0.5], ["M7", 200.336, 122.62], ["M7", 195.472, 0.5], ["M7", 195.472, 122.62], ["M7", 190.608, 0.5], ["M7", 190.608, 122.62], ["M7", 185.744, 0.5], ["M7", 185.744, 122.62], ["M7", 180.88, 0.5], ["M7", 180.88, 122.62], ["M7", 176.016, 0.5], ["M7", 176.016, 122.62], ["M7", 171.152, 0.5], ["M7", 171.152, 122.62], ["M7", 166.288, 0.5], ["M7", 166.288, 122.62], ["M7", 161.424, 0.5], ["M7", 161.424, 122.62], ["M7", 156.56, 0.5], ["M7", 156.56, 122.62], ["M7", 151.696, 0.5], ["M7", 151.696, 122.62], ["M7", 146.832, 0.5], ["M7", 146.832, 122.62], ["M7", 141.968, 0.5], ["M7", 141.968, 122.62], ["M7", 137.104, 0.5], ["M7", 137.104, 122.62], ["M7", 132.24, 0.5], ["M7", 132.24, 122.62], ["M7", 127.376, 0.5], ["M7", 127.376, 122.62], ["M7", 122.512, 0.5], ["M7", 122.512, 245.74], ["M7", 117.648, 0.5], ["M7", 117.648, 245.74], ["M7", 112.784, 0.5], ["M7", 112.784, 245.74], ["M7", 107.92, 0.5], ["M7", 107.92, 245.74], ["M7", 103.056, 0.5], ["M7", 103.056, 245.74], ["M7", 98.192, 0.5], ["M7", 98.192, 245.74], ["M7", 93.328, 0.5], ["M7", 93.328, 245.74], ["M7", 88.464, 0.5], ["M7", 88.464, 245.74], ["M7", 83.6, 0.5], ["M7", 83.6, 245.74], ["M7", 78.736, 0.5], ["M7", 78.736, 245.74], ["M7", 73.872, 0.5], ["M7", 73.872, 245.74], ["M7", 69.008, 0.5], ["M7", 69.008, 245.74], ["M7", 64.144, 0.5], ["M7", 64.144, 245.74], ["M7", 59.28, 0.5], ["M7", 59.28, 245.74], ["M7", 54.416, 0.5], ["M7", 54.416, 245.74], ["M7", 49.552, 0.5], ["M7", 49.552, 245.74], ["M7", 44.688, 0.5], ["M7", 44.688, 245.74], ["M7", 39.824, 0.5], ["M7", 39.824, 245.74], ["M7", 34.96, 0.5], ["M7", 34.96, 245.74], ["M7", 30.096, 0.5], ["M7", 30.096, 245.74], ["M7", 25.232, 0.5], ["M7", 25.232, 245.74], ["M7", 20.368, 0.5], ["M7", 20.368, 245.74], ["M7", 15.504, 0.5], ["M7", 15.504, 245.74], ["M7", 10.64, 0.5], ["M7", 10.64, 245.74], ["M7", 5.776, 0.5], ["M7", 5.776, 245.74]]
sources.VSS = [["M6", 0.5, 241.38], ["M6", 122.62, 241.38], ["M6", 0.5, 236.52], ["M6", 122.62, 236.52], ["M6", 0.5, 231.66], ["M6", 122.62, 231.66], ["M6", 0.5, 226.8], ["M6", 122.62, 226.8], ["M6", 0.5, 221.94], ["M6", 122.62, 221.94], ["M6", 0.5, 217.08], ["M6", 122.62, 217.08], ["M6", 0.5, 212.22], ["M6", 122.62, 212.22], ["M6", 0.5, 207.36], ["M6", 122.62, 207.36], ["M6", 0.5, 202.5], ["M6", 122.62, 202.5], ["M6", 0.5, 197.64], ["M6", 122.62, 197.64], ["M6", 0.5, 192.78], ["M6", 122.62, 192.78], ["M6", 0.5, 187.92], ["M6", 122.62, 187.92], ["M6", 0.5, 183.06], ["M6", 122.62, 183.06], ["M6", 0.5, 178.2], ["M6", 122.62, 178.2], ["M6", 0.5, 173.34], ["M6", 122.62, 173.34], ["M6", 0.5, 168.48], ["M6", 122.62, 168.48], ["M6", 0.5, 163.62], ["M6", 122.62, 163.62], ["M6", 0.5, 158.76], ["M6", 122.62, 158.76], ["M6", 0.5, 153.9], ["M6", 122.62, 153.9], ["M6", 0.5, 149.04], ["M6", 122.62, 149.04], ["M6", 0.5, 144.18], ["M6", 122.62, 144.18], ["M6", 0.5, 139.32], ["M6", 122.62, 139.32], ["M6", 0.5, 134.46], ["M6", 122.62, 134.46], ["M6", 0.5, 129.6], ["M6", 122.62, 129.6], ["M6", 0.5, 124.74], ["M6", 122.62, 124.74], ["M6", 0.5, 119.88], ["M6", 245.74, 119.88], ["M6", 0.5, 115.02], ["M6", 245.74, 115.02], ["M6", 0.5, 110.16], ["M6", 245.74, 110.16], ["M6", 0.5, 105.3], ["M6", 245.74, 105.3], ["M6", 0.5, 100.44], ["M6", 245.74, 100.44], ["M6", 0.5, 95.58], ["M6", 245.74, 95.58], ["M6", 0.5, 90.72], ["M6", 245.74, 90.72], ["M6", 0.5, 85.86], ["M6", 245.74, 85.86], ["M6", 0.5, 81.0], ["M6", 245.74, 81.0], ["M6", 0.5, 76.14], ["M6", 245.74, 76.14], ["M6", 0.5, 71.28], ["M6", 245.74, 71.28], ["M6", 0.5, 66.42], ["M6", 245.74, 66.42], ["M6", 0.5, 61.56], ["M6", 245.74, 61.56], ["M6", 0.5, 56.7], ["M6", 245.74, 56.7], ["M6", 0.5, 51.84], ["M6", 245.74, 51.84], ["M6", 0.5, 46.98], ["M6", 245.74, 46.98], ["M6", 0.5, 42.12], ["M6", 245.74, 42.12], ["M6", 0.5, 37.26], ["M6", 245.74, 37.26], ["M6", 0.5, 32.4], ["M6", 245.74, 32.4], ["M6", 0.5, 27.54], ["M6", 245.74, 27.54], ["M6", 0.5, 22.68], ["M6", 245.74, 22.68], ["M6", 0.5, 17.82], ["M6", 245.74, 17.82], ["M6", 0.5, 12.96], ["M6", 245.74, 12.96], ["M6", 0.5, 8.1], ["M6", 245.74, 8.1], ["M6", 0.5, 3.24], ["M6", 245.74, 3.24], ["M7", 241.68, 0.5], ["M7", 241.68, 122.62], ["M7", 236.816, 0.5], ["M7", 236.816, 122.62], ["M7", 231.952, 0.5], ["M7", 231.952, 122.62], ["M7", 227.088, 0.5], ["M7", 227.088, 122.62], ["M7", 222.224, 0.5], ["M7", 222.224, 122.62], ["M7", 217.36, 0.5], ["M7", 217.36, 122.62], ["M7", 212.496, 0.5], ["M7", 212.496, 122.62], ["M7", 207.632, 0.5], ["M7", 207.632, 122.62], ["M7", 202.768, 0.5], ["M7", 202.768, 122.62], ["M7", 197.904, 0.5], ["M7", 197.904, 122.62], ["M7", 193.04, 0.5], ["M7", 193.04, 122.62], ["M7", 188.176, 0.5], ["M7", 188.176, 122.62], ["M7", 183.312, 0.5], ["M7", 183.312, 122.62], ["M7", 178.448, 0.5], ["M7", 178.448, 122.62], ["M7", 173.584, 0.5], ["M7", 173.584, 122.62], ["M7", 168.72, 0.5], ["M7", 168.72, 122.62], ["M7", 163.856, 0.5], ["M7", 163.856, 122.62], ["M7", 158.992, 0.5], ["M7", 158.992, 122.62], ["M7", 154.128, 0.5], ["M7", 154.128, 122.62], ["M7", 149.264, 0.5], ["M7", 149.264, 122.62], ["M7", 144.4, 0.5], ["M7", 144.4, 122.62], ["M7", 139.536, 0.5], ["M7", 139.536, 122.62], ["M7", 134.672, 0.5], ["M7", 134.672, 122.62], ["M7", 129.808, 0.5], ["M7", 129.808, 122.62], ["M7", 124.944, 0.5], ["M7", 124.944, 122.62], ["M7", 120.08, 0.5], ["M7", 120.08, 245.74], ["M7", 115.216, 0.5], ["M7", 115.216, 245.74], ["M7", 110.352, 0.5], ["M7", 110.352, 245.74], ["M7", 105.488, 0.5], ["M7", 105.488, 245.74], ["M7", 100.624, 0.5], ["M7", 100.624, 245.74], ["M7", 95.76, 0.5], ["M7", 95.76, 245.74], ["M7", 90.896, 0.5], ["M7", 90.896, 245.74], ["M7", 86.032, 0.5], ["M7", 86.032, 245.74], ["M7", 81.168, 0.5], ["M7", 81.168, 245.74], ["M7", 76.304, 0.5], ["M7", 76.304, 245.74], ["M7", 71.44, 0.5], ["M7", 71.44, 245.74], ["M7", 66.576, 0.5], ["M7", 66.576, 245.74], ["M7", 61.712, 0.5], ["M7", 61.712, 245.74], ["M7", 56.848, 0.5], ["M7", 56.848, 245.74], ["M7", 51.984, 0.5], ["M7", 51.984, 245.74], ["M7", 47.12, 0.5], ["M7", 47.12, 245.74], ["M7", 42.256, 0.5], ["M7", 42.256, 245.74], ["M7", 37.392, 0.5], ["M7", 37.392, 245.74], ["M7", 32.528, 0.5], ["M7", 32.528, 245.74], ["M7", 27.664, 0.5], ["M7", 27.664, 245.74], ["M7", 22.8, 0.5], ["M7", 22.8, 245.74], ["M7", 17.936, 0.5], ["M7", 17.936, 245.74], ["M7", 13.072, 0.5], ["M7", 13.072, 245.74], ["M7", 8.208, 0.5], ["M7", 8.208, 245.74], ["M7", 3.344, 0.5], ["M7", 3.344, 245.74]]
