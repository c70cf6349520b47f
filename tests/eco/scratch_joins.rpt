violation type: Short
	srcs: net:n2 net:n2_eco_held
	bbox = (10.4000, 1.0000) - (10.7000, 1.3000) on Layer Metal2
violation type: Min Area
	srcs: net:n2_eco_held
	bbox = (11.8000, 1.0000) - (12.1000, 1.3000) on Layer Metal2
